{
  "top": "emap_top",
  "files": [
    "build/eco/rtl/common/emap_sync.sv",
    "build/eco/rtl/common/emap_reset_sync.sv",
    "build/eco/rtl/common/emap_clock_gate.sv",
    "build/eco/rtl/common/emap_sram_sp256x64.sv",
    "build/eco/rtl/common/emap_sram_tp256x16.sv",
    "build/eco/rtl/test/emap_bist_march.sv",
    "build/eco/rtl/test/emap_bist_bank.sv",
    "build/eco/rtl/test/emap_bist_victim.sv",
    "build/eco/rtl/test/emap_tap.sv",
    "build/eco/rtl/test/emap_test_ctrl.sv",
    "build/eco/rtl/bank/emap_bank_input.sv",
    "build/eco/rtl/bank/emap_bank_window.sv",
    "build/eco/rtl/bank/emap_bank_overlap.sv",
    "build/eco/rtl/bank/emap_bank_split.sv",
    "build/eco/rtl/bank/emap_bank_hand.sv",
    "build/eco/rtl/bank/emap_bank_victim.sv",
    "build/eco/rtl/bank/emap_bank_pipe.sv",
    "build/eco/rtl/bank/emap_bank.sv",
    "build/eco/rtl/top/emap_gate_ctrl.sv",
    "build/eco/rtl/top/emap_router.sv",
    "build/eco/rtl/top/emap_result_path.sv",
    "build/eco/rtl/top/emap_victim_path.sv",
    "build/eco/rtl/top/emap_apb_regs.sv",
    "build/eco/rtl/top/emap_core_regs.sv",
    "build/eco/rtl/top/emap_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "emap_tb",
    "files": ["build/eco/model/emap_ref_pkg.sv", "build/eco/tb/emap_bench_pkg.sv", "build/eco/tb/emap_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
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
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "emap_bank"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/emap_top/setup.tcl", "sdc": ["constraints/emap_top/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
