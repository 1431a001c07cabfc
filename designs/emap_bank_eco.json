{
  "top": "emap_bank",
  "files": [
    "build/eco/rtl/common/emap_sync.sv",
    "build/eco/rtl/common/emap_reset_sync.sv",
    "build/eco/rtl/common/emap_clock_gate.sv",
    "build/eco/rtl/common/emap_sram_sp256x64.sv",
    "build/eco/rtl/common/emap_sram_tp256x16.sv",
    "build/eco/rtl/test/emap_bist_march.sv",
    "build/eco/rtl/test/emap_bist_bank.sv",
    "build/eco/rtl/bank/emap_bank_input.sv",
    "build/eco/rtl/bank/emap_bank_window.sv",
    "build/eco/rtl/bank/emap_bank_overlap.sv",
    "build/eco/rtl/bank/emap_bank_split.sv",
    "build/eco/rtl/bank/emap_bank_hand.sv",
    "build/eco/rtl/bank/emap_bank_victim.sv",
    "build/eco/rtl/bank/emap_bank_pipe.sv",
    "build/eco/rtl/bank/emap_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "emap_tb",
    "files": [
      "build/eco/rtl/common/emap_clock_gate.sv",
      "build/eco/rtl/test/emap_bist_victim.sv",
      "build/eco/rtl/test/emap_tap.sv",
      "build/eco/rtl/test/emap_test_ctrl.sv",
      "build/eco/rtl/top/*.sv",
      "build/eco/model/emap_ref_pkg.sv",
      "build/eco/tb/emap_bench_pkg.sv",
      "build/eco/tb/emap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=split",
      "+test=window",
      "+test=victim",
      "+test=gates",
      "+test=evictor",
      "+test=resets",
      "+test=bist",
      "+test=tap",
      "+test=apb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/emap_ref_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/emap_bank/setup.tcl", "sdc": ["constraints/emap_bank/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
