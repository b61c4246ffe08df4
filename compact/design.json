{
  "top": "minke_fde",
  "files": [
    "build/metal/rtl/fde_clock_gate.sv",
    "build/metal/rtl/fde_reset_stage.sv",
    "build/metal/rtl/fde_sram_256x32.sv",
    "build/metal/rtl/fde_sram_256x128.sv",
    "build/metal/rtl/fde_lane_bank_control.sv",
    "build/metal/rtl/fde_lane_update.sv",
    "build/metal/rtl/fde_lane_reciprocal.sv",
    "build/metal/rtl/fde_lane_equalizer.sv",
    "build/metal/rtl/fde_lane.sv",
    "build/metal/rtl/fde_axi_regs.sv",
    "build/metal/rtl/fde_bin_dist.sv",
    "build/metal/rtl/fde_nvar_est.sv",
    "build/metal/rtl/fde_collect.sv",
    "build/metal/rtl/minke_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "minke_fde_tb",
    "files": [
      "build/metal/tb/minke_fde_reference_pkg.sv",
      "build/metal/tb/minke_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=preamble",
      "+test=nodec",
      "+test=gaps",
      "+test=axi",
      "+test=resets",
      "+test=resetlen",
      "+test=arith",
      "+test=deepfade",
      "+test=partial",
      "+test=revision"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fde_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/minke_fde_compact/config.mk",
    "sdc": [
      "constraints/minke_fde_compact_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": 22
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
