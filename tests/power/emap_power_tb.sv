// Stimulus of the idle, memory BIST, scan and TAP loads for the power and drop checks.
`timescale 1ns / 1ps

module emap_power_tb;
  localparam real CLK_PERIOD = 7.2727;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CAPTURE_LEAD = 1.818;  // capture window opens a quarter period ahead of the pulse
  localparam int CHAIN_LENGTH = `SHIFT_CYCLES;  // longest chain in the chain reports, set by make
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SCAN_MODE = 4'b0100;
  localparam bit [3:0] IR_MBIST = 4'b0101;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE = {4'(`IDCODE_VERSION), 28'hE3A0001};
  localparam int OP_MAP = 1;
  localparam int STATUS_DONE = 2;
  localparam bit [11:0] REG_WATERMARK = 12'h008;
  localparam bit [11:0] REG_BIST_CTRL = 12'h010;
  localparam bit [11:0] REG_BIST_START = 12'h014;
  localparam bit [11:0] REG_BIST_DONE = 12'h01C;
  localparam bit [11:0] REG_BIST_FAIL = 12'h020;

  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic trst_n = 0;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [95:0] cmd_data = '0;
  logic res_valid;
  logic res_ready = 1;
  logic [63:0] res_data;
  logic dst_valid;
  logic dst_ready = 1;
  logic [63:0] dst_data;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int errors = 0;
  int results = 0;
  int done_results = 0;
  int records = 0;
  string phase;

  emap_top dut (.*);

  // CLOCKS
  // Scan stops all three after a falling edge and then drives clk and pclk itself.
  bit clk_run = 1;
  bit pclk_run = 1;
  bit tck_run = 1;

  initial forever #(CLK_PERIOD / 2) if (clk_run) clk = ~clk;
  initial forever #(PCLK_PERIOD / 2) if (pclk_run) pclk = ~pclk;
  initial forever #(TCK_PERIOD / 2) if (tck_run) tck = ~tck;

  // RANDOM DATA
  // A fixed xorshift sequence, so that every run of a load applies the same bits.
  bit [31:0] random_state = 32'h1E3A_0001;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // OUTPUT PORTS
  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      results++;
      if (res_data[10:8] == STATUS_DONE) begin
        done_results++;
      end
    end
    if (dst_valid && dst_ready) begin
      records++;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_write_reg(bit [11:0] addr, bit [31:0] wdata);
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = 1;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1;
    do @(posedge pclk); while (apb_ready !== 1'b1);
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
  endtask

  task automatic apb_read_reg(bit [11:0] addr, output bit [31:0] rdata);
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = addr;
    @(negedge pclk);
    apb_enable = 1;
    do @(posedge pclk); while (apb_ready !== 1'b1);
    rdata = apb_rdata;
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  // A tag whose region falls in the given bank and bucket: tag[19:12] is the region's index within the bucket.
  function automatic bit [19:0] tag_of(int bank, int bucket, int region);
    bit [19:0] tag;
    tag[1:0] = 2'(bank);
    tag[11:10] = 2'b00;
    tag[19:12] = 8'(region);
    tag[9:2] = 8'(bucket) ^ 8'(region);
    return tag;
  endfunction

  task automatic send_map(bit [19:0] tag, bit [18:0] page, bit [7:0] id);
    @(negedge clk);
    cmd_valid = 1;
    cmd_data = '0;
    cmd_data[31:0] = {tag, 12'd0};
    cmd_data[43:32] = 12'd4095;
    cmd_data[62:44] = page;
    cmd_data[63] = 1'b1;
    cmd_data[83:80] = 4'(OP_MAP);
    cmd_data[95:88] = id;
    do @(posedge clk); while (cmd_ready !== 1'b1);
    @(negedge clk);
    cmd_valid = 0;
  endtask

  task automatic fail(string text);
    $display("POWER RUN ERROR %s", text);
    errors++;
  endtask

  // IDLE: BANKS FULL OF DIRTY EXTENTS, HANDS PARKED
  task automatic idle_phase();
    int sent = 0;
    apb_write_reg(REG_WATERMARK, 32'd64);
    for (int bank = 0; bank < 4; bank++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        for (int region = 0; region < 2; region++) begin
          send_map(tag_of(bank, bucket, region), 19'(sent * 16), 8'(sent));
          sent++;
        end
      end
    end
    wait_cycles(200);
    if (done_results != sent || records != 0) begin
      fail($sformatf("fill gave %0d results, %0d DONE, %0d records for %0d MAPs", results, done_results, records, sent));
    end
    // One lap clears the reference bits that MAP set and a second finds nothing to evict, so the hands park.
    wait_cycles(3000);
    $display("FIGURE idle_start_ns %0d", longint'($time));
    wait_cycles(2000);
    $display("FIGURE idle_end_ns %0d", longint'($time));
    if (records != 0 || cmd_ready !== 1'b1) begin
      fail($sformatf("the engine was not idle: %0d records, cmd_ready %b", records, cmd_ready));
    end
  endtask

  // MEMORY BIST OF ALL 13 MACROS AT ONCE
  task automatic bist_phase();
    bit [31:0] value;
    apb_write_reg(REG_BIST_CTRL, 32'h0000_1FFF);
    apb_write_reg(REG_BIST_START, 32'h1);
    wait_cycles(20);
    $display("FIGURE bist_start_ns %0d", longint'($time));
    // The way macros finish with the first port of the status macro, after 2,560 cycles.
    wait_cycles(2400);
    $display("FIGURE bist_end_ns %0d", longint'($time));
    wait_cycles(3000);
    apb_read_reg(REG_BIST_DONE, value);
    if (value[12:0] !== 13'h1FFF) begin
      fail($sformatf("BIST_DONE reads %h", value));
    end
    apb_read_reg(REG_BIST_FAIL, value);
    if (value[12:0] !== 13'h0) begin
      fail($sformatf("BIST_FAIL reads %h", value));
    end
  endtask

  // TAP
  // tms and tdi change on the falling edge of tck, and tdo is read on the rising edge.
  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic ignored;
    repeat (5) tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // From Run-Test/Idle through one instruction or data scan back to Run-Test/Idle.
  task automatic tap_scan(bit instruction, int length, bit [63:0] value, output logic [63:0] captured);
    logic ignored;
    captured = '0;
    tap_step(1, 0, ignored);
    if (instruction) begin
      tap_step(1, 0, ignored);
    end
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], captured[i]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    logic [63:0] captured;
    tap_scan(1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %b", captured[3:0]));
    end
  endtask

  // SCAN SHIFT AND CAPTURE
  // One pattern: a random load, one capture pulse of clk, then the unload of the response while the next random
  // pattern loads. The shift window holds exactly one rising and one falling edge of each shift cycle.
  logic [15:0] scan_last;
  logic [15:0] scan_moved;

  task automatic shift_cycle();
    scan_in = 16'(next_random());
    #(SHIFT_PERIOD / 2);
    scan_moved |= scan_out ^ scan_last;
    scan_last = scan_out;
    clk = 1;
    pclk = 1;
    #(SHIFT_PERIOD / 2);
    clk = 0;
    pclk = 0;
  endtask

  task automatic scan_phase();
    logic [63:0] captured;
    int length;
    if (!$value$plusargs("shift_cycles=%d", length)) begin
      length = CHAIN_LENGTH;
    end

    // Test mode over the TAP, then every clock stopped low
    tap_reset();
    tap_scan(0, 32, 64'd0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE reads %h", captured[31:0]));
    end
    tap_instruction(IR_SCAN_MODE);
    @(negedge tck) tck_run = 0;
    @(negedge clk) clk_run = 0;
    @(negedge pclk) pclk_run = 0;
    #(SHIFT_PERIOD);
    scan_en = 1;
    #(SHIFT_PERIOD);
    if (cmd_ready !== 1'b0 || apb_ready !== 1'b0) begin
      fail("the outputs are not held in shift, so test mode is not on");
    end

    // Load
    repeat (length) shift_cycle();

    // Capture
    scan_en = 0;
    #(SHIFT_PERIOD);
    $display("FIGURE capture_start_ns %.3f", $realtime);
    #(CAPTURE_LEAD);
    clk = 1;
    #(CLK_PERIOD / 2);
    clk = 0;
    #(CLK_PERIOD / 2 - CAPTURE_LEAD);
    $display("FIGURE capture_end_ns %.3f", $realtime);
    #(SHIFT_PERIOD);
    scan_en = 1;
    #(SHIFT_PERIOD);

    // Unload and load
    $display("FIGURE shift_start_ns %.3f", $realtime + SHIFT_PERIOD / 4);
    scan_last = scan_out;
    scan_moved = '0;
    repeat (length) shift_cycle();
    if (scan_moved !== 16'hFFFF) begin
      fail($sformatf("scan_out did not change on every chain in the unload (%h)", scan_moved));
    end
    #(SHIFT_PERIOD / 4);
    $display("FIGURE shift_end_ns %.3f", $realtime);
    $display("FIGURE shift_cycles %0d", length);
    $display("FIGURE shift_period_ns %.3f", SHIFT_PERIOD);
    scan_en = 0;
  endtask

  // MEMORY BIST OF ONE BANK AT A TIME
  task automatic bist1_phase();
    bit [31:0] value;
    int cycles = 0;
    apb_write_reg(REG_BIST_CTRL, 32'h0001_1FFF);
    apb_write_reg(REG_BIST_START, 32'h1);
    wait_cycles(20);
    if (cmd_ready !== 1'b0) begin
      fail("BIST did not start");
    end
    #(CLK_PERIOD / 4);
    $display("FIGURE bist1_start_ns %.3f", $realtime);
    while (cmd_ready !== 1'b1 && cycles < 30000) begin
      wait_cycles(1);
      cycles++;
    end
    if (cmd_ready !== 1'b1) begin
      fail("BIST ran past 30,000 cycles");
    end
    #(CLK_PERIOD / 4);
    $display("FIGURE bist1_end_ns %.3f", $realtime);
    $display("FIGURE bist1_cycles %0d", cycles);
    wait_cycles(20);
    apb_read_reg(REG_BIST_DONE, value);
    if (value[12:0] !== 13'h1FFF) begin
      fail($sformatf("BIST_DONE reads %h", value));
    end
    apb_read_reg(REG_BIST_FAIL, value);
    if (value[12:0] !== 13'h0) begin
      fail($sformatf("BIST_FAIL reads %h", value));
    end
  endtask

  // TAP ALONE
  // The engine idles with clk and pclk running while the TAP reads IDCODE, passes random bits through BYPASS and
  // reads the BIST status.
  task automatic tap_phase();
    logic [63:0] captured;
    bit [63:0] bits;
    @(negedge tck);
    #(TCK_PERIOD / 4);
    $display("FIGURE tap_start_ns %.3f", $realtime);
    tap_reset();
    tap_scan(0, 32, 64'd0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE reads %h", captured[31:0]));
    end
    tap_instruction(IR_BYPASS);
    bits = {next_random(), next_random()};
    tap_scan(0, 64, bits, captured);
    if (captured[63:1] !== bits[62:0]) begin
      fail("BYPASS does not pass the bits through one stage");
    end
    tap_instruction(IR_MBIST);
    tap_scan(0, 32, 64'd0, captured);
    if (captured[31:0] !== 32'h0) begin
      fail($sformatf("MBIST register reads %h on an idle engine", captured[31:0]));
    end
    tap_instruction(IR_IDCODE);
    @(negedge tck);
    #(TCK_PERIOD / 4);
    $display("FIGURE tap_end_ns %.3f", $realtime);
  endtask

  initial begin
    if (!$value$plusargs("phase=%s", phase)) begin
      phase = "idle";
    end
    #(10 * PCLK_PERIOD);
    rst_n = 1;
    presetn = 1;
    trst_n = 1;
    // the status sweep after reset
    wait_cycles(400);
    case (phase)
      "idle": idle_phase();
      "bist": bist_phase();
      "shift", "capture": scan_phase();
      "bist1": bist1_phase();
      "tap": tap_phase();
      default: fail($sformatf("no phase %s", phase));
    endcase
    if (errors == 0) begin
      $display("POWER RUN PASS");
    end else begin
      $display("POWER RUN FAIL");
    end
    $finish;
  end

  // Clock periods as simulated, for windows of whole cycles
  initial begin
    realtime rise;
    @(posedge clk) rise = $realtime;
    @(posedge clk) $display("FIGURE clk_period_ns %.3f", $realtime - rise);
  end

  initial begin
    realtime rise;
    @(posedge tck) rise = $realtime;
    @(posedge tck) $display("FIGURE tck_period_ns %.3f", $realtime - rise);
  end

  initial begin
    #1ms;
    fail("watchdog");
    $display("POWER RUN FAIL");
    $finish;
  end
endmodule
