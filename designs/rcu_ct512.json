{
  "top": "rcu",
  "files": [
    "rtl/rcu_reset_sync.sv",
    "rtl/rcu_clock_gate.sv",
    "rtl/rcu_sram_256x48.sv",
    "rtl/rcu_sram_256x64.sv",
    "rtl/rcu_sram_512x64.sv",
    "rtl/rcu_ingress.sv",
    "rtl/rcu_csr.sv",
    "rtl/rcu_sample_buf.sv",
    "rtl/rcu_diff.sv",
    "rtl/rcu_sign_fetch.sv",
    "rtl/rcu_corr_seq.sv",
    "rtl/rcu_lane.sv",
    "rtl/rcu_acc_file.sv",
    "rtl/rcu_cordic.sv",
    "rtl/rcu_detector.sv",
    "rtl/rcu_cinr.sv",
    "rtl/rcu_log.sv",
    "rtl/rcu_result.sv",
    "rtl/rcu_egress.sv",
    "rtl/rcu_mbist_port.sv",
    "rtl/rcu_mbist.sv",
    "rtl/rcu.sv"
  ],
  "inc": [],
  "defines": ["RCU_CT512"],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rcu_tb",
    "files": ["tb/rcu_handshake_checks.sv", "tb/rcu_bench.sv", "tb/rcu_tb.sv"],
    "inc": [],
    "defines": ["RCU_CT512_BENCH"],
    "data": ["tests/cases"],
    "seconds": 11,
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=backpressure +seed=3 +verilator+error+limit+100",
      "+test=config +verilator+error+limit+100",
      "+test=cinr,cinr_snr +verilator+error+limit+100",
      "+test=pilots +verilator+error+limit+100",
      "+test=broken +verilator+error+limit+100",
      "+test=table_midway +verilator+error+limit+100",
      "+test=pass_end +verilator+error+limit+100",
      "+test=reset_ranging +seed=5 +verilator+error+limit+100",
      "+test=reset_pilots +seed=7 +verilator+error+limit+100",
      "+test=reset_phase +verilator+error+limit+100",
      "+test=extremes,ranging_steps +seed=11 +verilator+error+limit+100"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rcu_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/rcu_func.sdc", "constraints/rcu_shift.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
