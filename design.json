{
  "top": "ulfe",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sincos_table.sv",
    "rtl/ingress.sv",
    "rtl/symbol_buffer.sv",
    "rtl/scheduler.sv",
    "rtl/derotator_lane.sv",
    "rtl/fft_output.sv",
    "rtl/pilot_estimator.sv",
    "rtl/correlator.sv",
    "rtl/track_unit.sv",
    "rtl/packet_if.sv",
    "rtl/ulfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_sample", "period_ns": 32.55, "target_ns": 32.55}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_sample_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ulfe_tb",
    "files": ["model/ulfe_model.sv", "tb/ulfe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collision +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_sample +seed=4",
      "+test=reset_both +seed=5",
      "+test=reconfig +seed=6 +then=epoch_wrap +then_seed=14",
      "+test=saturation +seed=7 +then=half_turn +then_seed=15",
      "+test=backpressure +seed=8 +then=after_skip +then_seed=13",
      "+test=est_stall +seed=9",
      "+test=packets +seed=10 +then=pending_command +then_seed=16",
      "+test=pilots +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ulfe_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ulfe_func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
