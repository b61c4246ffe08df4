{
  "top": "fde_lane",
  "files": [
    "build/eco/rtl/fde_sram_256x32.sv",
    "build/eco/rtl/fde_clock_gate.sv",
    "build/eco/rtl/fde_lane_bank_control.sv",
    "build/eco/rtl/fde_lane_update.sv",
    "build/eco/rtl/fde_lane_reciprocal.sv",
    "build/eco/rtl/fde_lane_equalizer.sv",
    "build/eco/rtl/fde_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "minke_fde_tb",
    "files": [
      "build/eco/rtl/fde_reset_stage.sv",
      "build/eco/rtl/fde_sram_256x128.sv",
      "build/eco/rtl/fde_axi_regs.sv",
      "build/eco/rtl/fde_bin_dist.sv",
      "build/eco/rtl/fde_nvar_est.sv",
      "build/eco/rtl/fde_collect.sv",
      "build/eco/rtl/minke_fde.sv",
      "build/eco/tb/minke_fde_reference_pkg.sv",
      "build/eco/tb/minke_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
      "+test=deepfade"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fde_lane/config.mk",
    "sdc": [
      "constraints/fde_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
