// Netlist checks of scan shift, memory BIST and reset through the chip's own ports.
`timescale 1ns / 1ps

module emap_netlist_tb;

  localparam realtime CLK_HALF = 3.63635;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime TCK_HALF = 25.0;
  localparam realtime SHIFT_HALF = 20.0;   // scan shift at 25 MHz

  localparam logic [3:0]  IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0]  IR_MBIST = 4'b0101;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_BIST_START = 12'h014;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h018;
  localparam logic [11:0] ADDR_BIST_DONE = 12'h01C;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h020;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CNT_LOOKUP = 12'h044;

  // DEVICE
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;     // no initial value, so that a skipped reset never sees a pulse at time 0
  logic        presetn;
  logic        trst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic        cmd_valid = 1'b0;
  logic [95:0] cmd_data = '0;
  logic        res_ready = 1'b1;
  logic        dst_ready = 1'b1;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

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
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .dst_valid  (dst_valid),
    .dst_ready  (dst_ready),
    .dst_data   (dst_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  // CLOCKS
  // Scan shift stops both functional clocks after a falling edge and then drives them itself.
  bit     clk_run;
  bit     pclk_run;
  bit     tck_run;
  bit     clk_released;
  bit     pclk_released;
  bit     tck_released;
  longint clk_count;
  int     errors;
  string  check;

  initial forever #(CLK_HALF) if (clk_run) clk = !clk;
  initial forever #(PCLK_HALF) if (pclk_run) pclk = !pclk;
  initial forever #(TCK_HALF) if (tck_run) tck = !tck;

  always @(posedge clk) clk_count++;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // RESETS
  // Each reset is held for its minimum low time in its own clock, from a start with every clock running.
  task automatic reset_all(input bit skip_rst, input bit skip_preset, input bit skip_trst);
    clk_run = 1'b1;
    pclk_run = 1'b1;
    tck_run = 1'b1;
    tms = 1'b1;
    rst_n = skip_rst;
    presetn = skip_preset;
    trst_n = skip_trst;
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        clk_released = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
        pclk_released = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        @(negedge tck) trst_n = 1'b1;
        tck_released = 1'b1;
      end
    join
  endtask

  // Timing violations from here on count against the run.
  function automatic void mark_window();
    $display("%s: window from %0d ps", check, longint'($realtime * 1000.0));
  endfunction

  task automatic wait_ready(input int limit, output int cycles);
    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // TAP
  // TMS and TDI change on the falling edge of TCK, and TDO, which changes on the falling edge, is read on the rising
  // edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle to Run-Test/Idle.
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] value,
                           output logic [31:0] captured);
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

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'h0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, 0001 expected", captured[3:0]));
    end
  endtask

  task automatic tap_data(input logic [31:0] value, output logic [31:0] captured);
    tap_shift(1'b0, 32, value, captured);
  endtask

  // APB
  // Signals change a nanosecond after the rising edge of PCLK and are read at the falling edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits = 0;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    @(negedge pclk);
    while (apb_ready !== 1'b1 && waits < 64) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_ready !== 1'b1) fail($sformatf("APB access to 0x%03h got no apb_ready in 64 cycles", addr));
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_check(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("APB write to 0x%03h ended with apb_slverr %b", addr, slverr));
  endtask

  task automatic apb_read_check(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, addr, '0, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("APB read of 0x%03h ended with apb_slverr %b", addr, slverr));
  endtask

  // SCAN SHIFT
  // Every chain gets its own random stream. A chain of length L shows at its output, strobed ahead of edge t, the bit
  // that went in ahead of edge t - L, so the length is the least delay at which the two streams agree from there on.
  int unsigned chain_length [16];

  function automatic bit read_chain_lengths();
    string text;
    int    chain;
    int    value;
    if (!$value$plusargs("chain_lengths=%s", text)) return 1'b0;
    chain = 0;
    value = -1;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (chain >= 16 || value < 0) return 1'b0;
        chain_length[chain++] = value;
        value = -1;
      end else if (text[i] >= "0" && text[i] <= "9") begin
        value = (value < 0 ? 0 : value * 10) + (text[i] - "0");
      end else begin
        return 1'b0;
      end
    end
    return chain == 16;
  endfunction

  task automatic shift_cycle(input logic [15:0] value, output logic [15:0] strobed, output bit held_low);
    scan_in = value;
    #(SHIFT_HALF / 2);
    strobed = scan_out;
    held_low = (cmd_ready === 1'b0) && (res_valid === 1'b0) && (dst_valid === 1'b0) && (apb_ready === 1'b0)
               && (apb_slverr === 1'b0) && (res_data === '0) && (dst_data === '0) && (apb_rdata === '0);
    #(SHIFT_HALF / 2);
    clk = 1'b1;
    pclk = 1'b1;
    #(SHIFT_HALF);
    clk = 1'b0;
    pclk = 1'b0;
  endtask

  task automatic run_scan();
    logic [31:0] idcode;
    logic [31:0] expected_idcode;
    logic [15:0] stream_in [];
    logic [15:0] stream_out [];
    bit          held_low;
    int          held_count;
    int          longest;
    int          shifts;
    int          measured;
    int          compared;
    int          chains_passed;

    if (!read_chain_lengths()) begin
      fail("no valid +chain_lengths= with 16 lengths");
      return;
    end
    if (!$value$plusargs("idcode=%h", expected_idcode)) expected_idcode = 32'h1E3A0001;

    // Test mode entry
    reset_all(1'b0, 1'b0, 1'b0);
    tap_reset();
    tap_data(32'h0, idcode);
    if (idcode !== expected_idcode) begin
      fail($sformatf("IDCODE 0x%08h, 0x%08h expected", idcode, expected_idcode));
    end
    $display("scan: IDCODE 0x%08h", idcode);
    tap_instruction(IR_SCAN_MODE);
    @(negedge tck) tck_run = 1'b0;
    @(negedge clk) clk_run = 1'b0;
    @(negedge pclk) pclk_run = 1'b0;
    #(4 * TCK_HALF);
    scan_en = 1'b1;
    mark_window();
    #(SHIFT_HALF);

    // Shift
    longest = 0;
    foreach (chain_length[chain]) longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    shifts = longest + 256;
    stream_in = new[shifts];
    stream_out = new[shifts];
    held_count = 0;
    for (int t = 0; t < shifts; t++) begin
      stream_in[t] = 16'($urandom());
      shift_cycle(stream_in[t], stream_out[t], held_low);
      held_count += held_low;
    end
    if (held_count != shifts) begin
      fail($sformatf("functional outputs were not held low in %0d of %0d shift cycles", shifts - held_count,
                     shifts));
    end

    // Lengths
    chains_passed = 0;
    for (int chain = 0; chain < 16; chain++) begin
      measured = -1;
      for (int delay = 1; delay < shifts - 64 && measured < 0; delay++) begin
        bit agree = 1'b1;
        for (int t = delay; t < shifts && agree; t++) begin
          agree = (stream_out[t][chain] === stream_in[t - delay][chain]);
        end
        if (agree) measured = delay;
      end
      compared = (measured > 0) ? shifts - measured : 0;
      if (measured == int'(chain_length[chain])) begin
        chains_passed++;
        $display("scan: chain %2d length %4d, report %4d, %0d bits agree", chain, measured, chain_length[chain],
                 compared);
      end else if (measured < 0) begin
        fail($sformatf("chain %0d: the output never follows the input (report %0d)", chain,
                       chain_length[chain]));
      end else begin
        fail($sformatf("chain %0d: length %0d, report %0d", chain, measured, chain_length[chain]));
      end
    end

    $display("scan: %0d of 16 chains agree with the report, %0d shift cycles at 25 MHz, functional outputs low in %0d of %0d",
             chains_passed, shifts, held_count, shifts);
  endtask

  // MEMORY BIST
  // Macro n of the mask and result bits is way0, way1 and status of bank n / 3 in that order, and victim for n = 12.
  int          fault_macro;
  string       fault_kind;
  int          fault_addr;
  int          fault_bit;
  int          fault_value;

`ifdef SRAM_FAULTS
`define STUCK_SP(core) begin \
    core.fault_cell = (fault_kind == "cell"); \
    core.fault_out_a = (fault_kind == "out_a"); \
    core.fault_addr = fault_addr; \
    core.fault_bit = fault_bit; \
    core.fault_value = fault_value; \
  end
`define STUCK_TP(core) begin \
    core.fault_cell = (fault_kind == "cell"); \
    core.fault_out_a = (fault_kind == "out_a"); \
    core.fault_out_b = (fault_kind == "out_b"); \
    core.fault_addr = fault_addr; \
    core.fault_bit = fault_bit; \
    core.fault_value = fault_value; \
  end

  task automatic insert_fault();
    case (fault_macro)
      0:  `STUCK_SP(dut.u_bank0.\u_way0.u_macro .i_SRAM_1P_behavioral_bm_bist)
      1:  `STUCK_SP(dut.u_bank0.\u_way1.u_macro .i_SRAM_1P_behavioral_bm_bist)
      2:  `STUCK_TP(dut.u_bank0.\u_status.u_macro .i_SRAM_2P_behavioral_bm_bist)
      3:  `STUCK_SP(dut.u_bank1.\u_way0.u_macro .i_SRAM_1P_behavioral_bm_bist)
      4:  `STUCK_SP(dut.u_bank1.\u_way1.u_macro .i_SRAM_1P_behavioral_bm_bist)
      5:  `STUCK_TP(dut.u_bank1.\u_status.u_macro .i_SRAM_2P_behavioral_bm_bist)
      6:  `STUCK_SP(dut.u_bank2.\u_way0.u_macro .i_SRAM_1P_behavioral_bm_bist)
      7:  `STUCK_SP(dut.u_bank2.\u_way1.u_macro .i_SRAM_1P_behavioral_bm_bist)
      8:  `STUCK_TP(dut.u_bank2.\u_status.u_macro .i_SRAM_2P_behavioral_bm_bist)
      9:  `STUCK_SP(dut.u_bank3.\u_way0.u_macro .i_SRAM_1P_behavioral_bm_bist)
      10: `STUCK_SP(dut.u_bank3.\u_way1.u_macro .i_SRAM_1P_behavioral_bm_bist)
      11: `STUCK_TP(dut.u_bank3.\u_status.u_macro .i_SRAM_2P_behavioral_bm_bist)
      12: `STUCK_SP(dut.\u_victim_ram.u_macro .i_SRAM_1P_behavioral_bm_bist)
      default: fail($sformatf("no macro %0d", fault_macro));
    endcase
    if (fault_kind != "cell" && fault_kind != "out_a" && fault_kind != "out_b") begin
      fail($sformatf("no fault kind %s", fault_kind));
    end
    if (fault_kind == "out_b" && (fault_macro % 3 != 2 || fault_macro == 12)) begin
      fail($sformatf("macro %0d has no port B", fault_macro));
    end
  endtask
`else
  task automatic insert_fault();
    fail("a fault needs the faulty SRAM models (SRAM_FAULTS)");
  endtask
`endif

  task automatic run_bist();
    string       start_path;
    int          schedule;
    logic [12:0] mask;
    logic [12:0] expect_fail;
    logic [31:0] word;
    logic [31:0] captured;
    int          cycles;
    longint      start_count;
    longint      bist_cycles;

    if (!$value$plusargs("start=%s", start_path)) start_path = "tap";
    if (!$value$plusargs("schedule=%d", schedule)) schedule = 0;
    if (!$value$plusargs("mask=%h", mask)) mask = 13'h1FFF;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) expect_fail = 13'h0000;
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      if (!$value$plusargs("fault_kind=%s", fault_kind)) fault_kind = "cell";
      if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = 0;
      if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
      if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 1;
      insert_fault();
      $display("bist: macro %0d stuck at %0d, %s fault, bit %0d%s", fault_macro, fault_value, fault_kind, fault_bit,
               fault_kind == "cell" ? $sformatf(" of word %0d", fault_addr) : "");
    end

    // Reset and status sweep
    reset_all(1'b0, 1'b0, 1'b0);
    tap_reset();
    wait_ready(1000, cycles);
    if (cmd_ready !== 1'b1) begin
      fail("cmd_ready stayed low for 1000 cycles after reset");
      return;
    end

    // Start
    mark_window();
    if (start_path == "apb") begin
      apb_write_check(ADDR_BIST_CTRL, {15'h0, 1'(schedule), 3'h0, mask});
      apb_write_check(ADDR_BIST_START, 32'h1);
    end else begin
      tap_instruction(IR_MBIST);
      tap_data({17'h0, 1'b1, 1'(schedule), mask}, captured);
    end
    start_count = clk_count;
    cycles = 0;
    while (cmd_ready !== 1'b0 && cycles < 64) begin
      @(negedge clk);
      cycles++;
    end
    if (cmd_ready !== 1'b0) begin
      fail($sformatf("BIST start over %s not taken in 64 cycles", start_path));
      return;
    end
    wait_ready(60000, cycles);
    bist_cycles = clk_count - start_count;
    if (cmd_ready !== 1'b1) begin
      fail("BIST still running after 60000 cycles");
      return;
    end
    $display("bist: start over %s, schedule %0d, mask 0x%04h, %0d clk cycles from start to cmd_ready", start_path,
             schedule, mask, bist_cycles);

    // Results over APB
    apb_read_check(ADDR_BIST_STATUS, word);
    if (word[0] !== 1'b0) fail("BIST_STATUS reads running after the end");
    apb_read_check(ADDR_BIST_DONE, word);
    $display("bist: APB BIST_DONE 0x%04h", word[12:0]);
    if (word !== {19'h0, mask}) fail($sformatf("BIST_DONE 0x%08h, 0x%08h expected", word, {19'h0, mask}));
    apb_read_check(ADDR_BIST_FAIL, word);
    $display("bist: APB BIST_FAIL 0x%04h", word[12:0]);
    if (word !== {19'h0, expect_fail}) begin
      fail($sformatf("BIST_FAIL 0x%08h, 0x%08h expected", word, {19'h0, expect_fail}));
    end

    // Results over the TAP
    if (start_path == "apb") tap_instruction(IR_MBIST);
    tap_data(32'h0, captured);
    $display("bist: TAP MBIST fail 0x%04h done 0x%04h busy %b", captured[31:19], captured[18:6], captured[0]);
    if (captured !== {expect_fail, mask, 6'b000000}) begin
      fail($sformatf("MBIST register 0x%08h, 0x%08h expected", captured, {expect_fail, mask, 6'b000000}));
    end
    for (int macro = 0; macro < 13; macro++) begin
      if (word[macro] === 1'b1) $display("bist: macro %0d failed", macro);
    end
  endtask

  // FOUR-STATE RESET
  // From an unknown start, every control output must be known from the end of its own reset's minimum low time on.
  bit    watch;
  int    samples;
  int    unknown;
  string first_unknown;

  function automatic void sample(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown == "") first_unknown = $sformatf("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge clk) if (watch && clk_released) begin
    sample("cmd_ready", cmd_ready);
    sample("res_valid", res_valid);
    sample("dst_valid", dst_valid);
  end

  always @(negedge pclk) if (watch && pclk_released) begin
    sample("apb_ready", apb_ready);
    sample("apb_slverr", apb_slverr);
  end

  always @(posedge tck) if (watch && tck_released) sample("tdo", tdo);

  task automatic run_xcheck();
    string       skipped;
    logic [31:0] word;
    logic [31:0] captured;
    logic [31:0] expected_idcode;
    int          cycles;

    if (!$value$plusargs("skip_reset=%s", skipped)) skipped = "";
    if (!$value$plusargs("idcode=%h", expected_idcode)) expected_idcode = 32'h1E3A0001;
    watch = 1'b1;
    reset_all(skipped == "rst_n", skipped == "presetn", skipped == "trst_n");

    // Idle, a register read, an IDCODE read and one command
    tap_reset();
    tap_data(32'h0, captured);
    if (captured !== expected_idcode) fail($sformatf("IDCODE 0x%08h, 0x%08h expected", captured, expected_idcode));
    apb_read_check(ADDR_ID, word);
    if (word !== 32'h454D4150) fail($sformatf("ID 0x%08h", word));
    wait_ready(1000, cycles);
    @(posedge clk);
    #1;
    cmd_data = '0;
    cmd_data[31:0] = 32'h0001_2345;
    cmd_data[43:32] = 12'd7;
    cmd_data[95:88] = 8'h5A;
    cmd_valid = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (cmd_ready !== 1'b1 && cycles < 1000);
    if (cmd_ready !== 1'b1) fail("a LOOKUP waited 1000 cycles for cmd_ready");
    @(posedge clk);
    #1;
    cmd_valid = 1'b0;
    cycles = 0;
    while (res_valid !== 1'b1 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    if (res_valid !== 1'b1 || res_data[7:0] !== 8'h5A || res_data[10:8] !== 3'd1) begin
      fail($sformatf("LOOKUP of an empty table gave res_valid %b, res_data 0x%016h", res_valid, res_data));
    end
    apb_read_check(ADDR_CNT_LOOKUP, word);
    repeat (64) @(negedge clk);
    watch = 1'b0;

    $display("xcheck: %0d samples of cmd_ready, res_valid, dst_valid, apb_ready, apb_slverr and tdo over %0d clk cycles, %0d unknown",
             samples, clk_count, unknown);
    if (unknown != 0) fail($sformatf("%0d unknown samples, the first: %s", unknown, first_unknown));
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("check=%s", check)) check = "";
    case (check)
      "scan":   run_scan();
      "bist":   run_bist();
      "xcheck": run_xcheck();
      default:  fail($sformatf("+check=%s names no check", check));
    endcase
    if (errors == 0) begin
      $display("%s: PASS", check);
    end else begin
      $display("%s: FAIL (%0d errors)", check, errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    fail("the run was still going after 2 ms of simulated time");
    $display("%s: FAIL (%0d errors)", check, errors);
    $finish;
  end

endmodule
