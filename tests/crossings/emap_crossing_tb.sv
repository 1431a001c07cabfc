`timescale 1ns / 1ps

module emap_crossing_tb;

  emap_tb bench ();

  emap_crossing_checks checks (
    .clk          (bench.dut.clk),
    .core_rst_n   (bench.dut.u_test_ctrl.rst_n),
    .bist_busy    (bench.dut.u_test_ctrl.bist_busy),
    .bist_done    (bench.dut.u_test_ctrl.bist_done),
    .bist_fail    (bench.dut.u_test_ctrl.bist_fail),
    .presetn      (bench.dut.presetn),
    .apb_rst_n    (bench.dut.u_apb_regs.rst_n),
    .set_data     (bench.dut.u_apb_regs.set_data),
    .request_meta (bench.dut.u_core_regs.u_set_req_sync.meta_q),
    .request_seen (bench.dut.u_core_regs.u_set_req_sync.q),
    .set_ack      (bench.dut.u_core_regs.set_ack_q)
  );

  // VERDICT
  // A run passes only when the testbench itself passed and the checks saw at least the events that the run asks
  // for, so that a test which never reaches the crossings cannot pass them.
  int min_busy_falls;
  int min_presetn_captures;

  initial begin
    if (!$value$plusargs("min_busy_falls=%d", min_busy_falls)) begin
      min_busy_falls = 0;
    end
    if (!$value$plusargs("min_presetn_captures=%d", min_presetn_captures)) begin
      min_presetn_captures = 0;
    end
  end

  final begin
    string reason;
    checks.summary();
    reason = "";
    if (!bench.bench_done || bench.errors != 0) begin
      reason = $sformatf("%s testbench did not pass (%0d errors);", reason, bench.errors);
    end
    if (checks.violations != 0) begin
      reason = $sformatf("%s %0d crossing violations;", reason, checks.violations);
    end
    if (checks.busy_falls < min_busy_falls) begin
      reason = $sformatf("%s busy fell %0d times, fewer than %0d;", reason, checks.busy_falls, min_busy_falls);
    end
    if (checks.captures_in_presetn < min_presetn_captures) begin
      reason = $sformatf("%s %0d captures with presetn in the window, fewer than %0d;", reason,
                         checks.captures_in_presetn, min_presetn_captures);
    end
    if (reason == "") begin
      $display("crossings: PASS");
    end else begin
      $display("crossings: FAIL (%s)", reason.substr(1, reason.len() - 2));
      $error("crossing checks failed");
    end
  end

endmodule
