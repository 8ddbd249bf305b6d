{
  "top": "demod_top",
  "files": ["rtl/demod_pkg.sv", "rtl/lib/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "adc_wclk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "demod_tb",
    "files": ["tb/demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +adc_phase=0.23",
      "+test=closed +case=oqpsk_phases,paced_gains,acquisition_8psk,runaway_8psk +adc_phase=0.61",
      "+test=closed +case=oqpsk_offset_pos,oqpsk_offset_neg,paced_oqpsk +adc_phase=0.87",
      "+test=closed +case=lock_states_8psk,lock_states_oqpsk +strict_sync +adc_phase=0.05",
      "+test=open +case=open_8psk,open_oqpsk,open_stress +adc_phase=0.42",
      "+test=lms +case=lms_multipath,paced_8psk +adc_phase=0.74",
      "+test=loop_limits +case=loop_limits +adc_phase=0.33",
      "+test=registers",
      "+test=peak +adc_phase=0.5",
      "+test=latency +adc_phase=0.15",
      "+test=resets +case=oqpsk_offset_neg +seed=1",
      "+test=resets +case=oqpsk_offset_pos +seed=2 +adc_phase=0.68"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/demod.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "demod_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/demod_top/config.mk", "sdc": ["constraints/demod_top.func.sdc"]},
  "goal": {"figure": "bench_msym_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
