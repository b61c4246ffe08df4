{
  "top": "minke_fde",
  "files": [
    "build/fast/rtl/fde_clock_gate.sv",
    "build/fast/rtl/fde_reset_stage.sv",
    "build/fast/rtl/fde_sram_256x32.sv",
    "build/fast/rtl/fde_sram_256x128.sv",
    "build/fast/rtl/fde_lane_bank_control.sv",
    "build/fast/rtl/fde_lane_update.sv",
    "build/fast/rtl/fde_lane_reciprocal.sv",
    "build/fast/rtl/fde_lane_equalizer.sv",
    "build/fast/rtl/fde_lane.sv",
    "build/fast/rtl/fde_axi_regs.sv",
    "build/fast/rtl/fde_bin_dist.sv",
    "build/fast/rtl/fde_nvar_est.sv",
    "build/fast/rtl/fde_collect.sv",
    "build/fast/rtl/minke_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "axi_clk", "period_ns": 1.6, "target_ns": 1.6}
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
  "flow": {"config": "flow/minke_fde_fast/config.mk", "sdc": ["constraints/minke_fde_fast_func.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": 22},
  "lineage": {"kind": "own", "documents": []}
}
