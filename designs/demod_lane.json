{
  "top": "demod_lane",
  "files": ["rtl/demod_pkg.sv", "rtl/lib/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "demod_tb",
    "files": ["rtl/top/*.sv", "tb/demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +adc_phase=0.23",
      "+test=closed +case=oqpsk_phases,paced_gains +adc_phase=0.61",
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
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/demod_lane/config.mk", "sdc": ["constraints/demod_lane.func.sdc"]},
  "goal": {"figure": "bench_msym_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
