// Netlist check of the TAP instructions and of IDCODE after each way into it, through the chip's own ports.
`timescale 1ns / 1ps

module emap_tap_gate_tb;

  localparam realtime CLK_HALF = 3.63635;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime TCK_HALF = 25.0;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0010;
  localparam logic [12:0] MBIST_MASK = 13'h1FFF;

  // DEVICE
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        trst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;

  wire         tdo;
  wire  [15:0] scan_out;
  wire         cmd_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         dst_valid;
  wire  [63:0] dst_data;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  emap_top dut (
    .clk        (clk),
    .pclk       (pclk),
    .tck        (tck),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .cmd_valid  (1'b0),
    .cmd_data   (96'h0),
    .cmd_ready  (cmd_ready),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .dst_valid  (dst_valid),
    .dst_ready  (1'b1),
    .dst_data   (dst_data),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (12'h000),
    .apb_wdata  (32'h0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  // CLOCKS
  bit clk_run;
  bit pclk_run;
  bit tck_run;
  int errors;

  initial forever #(CLK_HALF) if (clk_run) clk = !clk;
  initial forever #(PCLK_HALF) if (pclk_run) pclk = !pclk;
  initial forever #(TCK_HALF) if (tck_run) tck = !tck;

  function automatic void fail(string message);
    errors++;
    $display("tap: %s", message);
    $error("%s", message);
  endfunction

  // RESETS
  task automatic reset_all();
    clk_run = 1'b1;
    pclk_run = 1'b1;
    tck_run = 1'b1;
    tms = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        @(negedge tck) trst_n = 1'b1;
      end
    join
  endtask

  // TAP
  // TMS and TDI change on the falling edge of TCK, and TDO is read on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle();
    logic ignored;
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_logic_reset();
    logic ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back to Run-Test/Idle.
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] value,
                           output logic [63:0] captured);
    logic ignored;
    captured = 'x;
    tap_step(1'b1, 1'b0, ignored);
    if (instruction) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic load_instruction(input logic [3:0] code, input string name);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'h0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("%s load: instruction register captured %b, 0001 expected", name, captured[3:0]));
    end
  endtask

  task automatic read_idcode(input logic [31:0] expected, input string after);
    logic [63:0] captured;
    tap_shift(1'b0, 32, 64'h0, captured);
    $display("tap: IDCODE 0x%08h after %s", captured[31:0], after);
    if (captured[31:0] !== expected) begin
      fail($sformatf("IDCODE 0x%08h after %s, 0x%08h expected", captured[31:0], after, expected));
    end
  endtask

  // A one-bit register shows a zero from Capture-DR, then each bit one shift later.
  task automatic check_bypass(input string name);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {$urandom(), $urandom()};
    tap_shift(1'b0, 40, pattern, captured);
    if (captured[39:0] !== {pattern[38:0], 1'b0}) begin
      fail($sformatf("%s: data register shifted 0x%010h out of 0x%010h, one-bit bypass expected", name,
                     captured[39:0], pattern[39:0]));
    end else begin
      $display("tap: %s selects the one-bit bypass register", name);
    end
  endtask

  // TEST MODE AT THE PORTS
  // With both functional clocks stopped, scan_en high holds cmd_ready low only in test mode. The output is read at
  // the falling edge of TCK after the update, because the path from the TAP to the output hold takes nanoseconds.
  task automatic check_test_mode(input bit expected, input string after);
    @(negedge tck);
    if (cmd_ready !== !expected) begin
      fail($sformatf("after %s, cmd_ready is %b with scan_en high, test mode %s expected", after, cmd_ready,
                     expected ? "on" : "off"));
    end else begin
      $display("tap: after %s, test mode %s (cmd_ready %b with scan_en high)", after, expected ? "on" : "off",
               cmd_ready);
    end
  endtask

  // RUN
  logic [31:0] expected_idcode;
  logic [63:0] captured;
  int          polls;
  int          cycles;

  initial begin
    if (!$value$plusargs("idcode=%h", expected_idcode)) begin
      fail("no +idcode= names the expected IDCODE");
      $display("tap: FAIL (%0d errors)", errors);
      $finish;
    end

    reset_all();
    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    if (cmd_ready !== 1'b1) fail("cmd_ready stayed low for 1000 cycles after reset");
    $display("tap: window from %0d ps", longint'($realtime * 1000.0));

    // IDCODE after trst_n, from Test-Logic-Reset
    tap_idle();
    read_idcode(expected_idcode, "trst_n");

    // BYPASS, then IDCODE after five TMS ones
    load_instruction(IR_BYPASS, "BYPASS");
    check_bypass("BYPASS");
    load_instruction(IR_UNUSED, "code 0010");
    check_bypass("code 0010");
    tap_logic_reset();
    tap_idle();
    read_idcode(expected_idcode, "five TMS ones");

    // IDCODE after an instruction load
    load_instruction(IR_BYPASS, "BYPASS");
    load_instruction(IR_IDCODE, "IDCODE");
    read_idcode(expected_idcode, "an IDCODE load");

    // SCAN_MODE with the functional clocks stopped
    @(negedge clk) clk_run = 1'b0;
    @(negedge pclk) pclk_run = 1'b0;
    scan_en = 1'b1;
    check_test_mode(1'b0, "IDCODE");
    load_instruction(IR_SCAN_MODE, "SCAN_MODE");
    check_test_mode(1'b1, "a SCAN_MODE load");
    check_bypass("SCAN_MODE");
    check_test_mode(1'b1, "a shift under SCAN_MODE");
    load_instruction(IR_BYPASS, "BYPASS");
    check_test_mode(1'b0, "a BYPASS load");
    load_instruction(IR_SCAN_MODE, "SCAN_MODE");
    check_test_mode(1'b1, "a second SCAN_MODE load");
    tap_logic_reset();
    check_test_mode(1'b0, "five TMS ones");
    tap_idle();
    scan_en = 1'b0;
    #(2 * TCK_HALF);
    clk_run = 1'b1;
    pclk_run = 1'b1;

    // MBIST on every macro at once
    load_instruction(IR_MBIST, "MBIST");
    tap_shift(1'b0, 32, {32'h0, 17'h0, 1'b1, 1'b0, MBIST_MASK}, captured);
    polls = 0;
    do begin
      repeat (40) @(posedge tck);
      tap_shift(1'b0, 32, 64'h0, captured);
      polls++;
    end while ((captured[0] !== 1'b0 || captured[18:6] !== MBIST_MASK) && polls < 100);
    $display("tap: MBIST register fail 0x%04h done 0x%04h busy %b after %0d reads", captured[31:19],
             captured[18:6], captured[0], polls);
    if (captured[31:0] !== {13'h0, MBIST_MASK, 6'b000000}) begin
      fail($sformatf("MBIST register 0x%08h, 0x%08h expected", captured[31:0], {13'h0, MBIST_MASK, 6'b000000}));
    end
    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    if (cmd_ready !== 1'b1) fail("cmd_ready low after BIST");
    load_instruction(IR_IDCODE, "IDCODE");
    read_idcode(expected_idcode, "MBIST and an IDCODE load");

    if (errors == 0) begin
      $display("tap: PASS");
    end else begin
      $display("tap: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    fail("the run was still going after 1 ms of simulated time");
    $display("tap: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
