{
  "top": "minke_fde",
  "files": [
    "build/gated/rtl/fde_clock_gate.sv",
    "build/gated/rtl/fde_reset_stage.sv",
    "build/gated/rtl/fde_sram_256x32.sv",
    "build/gated/rtl/fde_sram_256x128.sv",
    "build/gated/rtl/fde_lane_bank_control.sv",
    "build/gated/rtl/fde_lane_update.sv",
    "build/gated/rtl/fde_lane_reciprocal.sv",
    "build/gated/rtl/fde_lane_equalizer.sv",
    "build/gated/rtl/fde_lane.sv",
    "build/gated/rtl/fde_axi_regs.sv",
    "build/gated/rtl/fde_bin_dist.sv",
    "build/gated/rtl/fde_nvar_est.sv",
    "build/gated/rtl/fde_collect.sv",
    "build/gated/rtl/minke_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "axi_clk", "period_ns": 1.77778, "target_ns": 1.77778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "minke_fde_tb",
    "files": ["build/eco/tb/minke_fde_reference_pkg.sv", "build/eco/tb/minke_fde_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model"],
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
      "+test=deepfade"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fde_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x128", "fde_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/minke_fde/config.mk", "sdc": ["constraints/minke_fde_func.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": 22},
  "lineage": {"kind": "own", "documents": []}
}
