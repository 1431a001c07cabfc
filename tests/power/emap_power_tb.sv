// Stimulus of the idle and memory BIST loads for the power and drop checks.
`timescale 1ns / 1ps

module emap_power_tb;
  localparam real CLK_PERIOD = 7.2727;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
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
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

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
      default: fail($sformatf("no phase %s", phase));
    endcase
    if (errors == 0) begin
      $display("POWER RUN PASS");
    end else begin
      $display("POWER RUN FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    fail("watchdog");
    $display("POWER RUN FAIL");
    $finish;
  end
endmodule
