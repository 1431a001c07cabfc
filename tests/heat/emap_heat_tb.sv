// Directed checks of the heat and reference bits against the reference model, read from the status macros.
`timescale 1ns / 1ps

module emap_heat_tb;
  import emap_ref_pkg::*;

  localparam realtime CLK_HALF = 3.63635;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime TCK_HALF = 25.0;

  localparam logic [11:0] ADDR_WATERMARK = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_BIST_START = 12'h014;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h018;
  localparam logic [11:0] ADDR_BIST_DONE = 12'h01C;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h020;

  // DEVICE
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [95:0] cmd_data = '0;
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
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .dst_valid  (dst_valid),
    .dst_ready  (1'b1),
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

  initial forever #(CLK_HALF) clk = !clk;
  initial forever #(PCLK_HALF) pclk = !pclk;
  initial forever #(TCK_HALF) tck = !tck;

  int     errors;
  int     checks;
  emap_ref model;

  // Errors are only counted here and end the run with $fatal, because the two-state build stops at the first $error.
  function automatic void fail(string message);
    errors++;
    $display("heat: %s", message);
  endfunction

  // MACRO CONTENTS
  // No port shows heat or the reference bit in revision 1, so the bench reads and writes the macro arrays of the
  // kit's models by hierarchical reference. A bank is chosen by a case because a path can't be indexed.
`define STATUS_ARRAY(bank) dut.u_bank``bank.u_status.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define WAY0_ARRAY(bank) dut.u_bank``bank.u_way0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`define WAY1_ARRAY(bank) dut.u_bank``bank.u_way1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  function automatic logic [15:0] status_word(int bank, int bucket);
    case (bank)
      0: return `STATUS_ARRAY(0)[bucket];
      1: return `STATUS_ARRAY(1)[bucket];
      2: return `STATUS_ARRAY(2)[bucket];
      default: return `STATUS_ARRAY(3)[bucket];
    endcase
  endfunction

  function automatic logic [63:0] way_word(int bank, int bucket, int way);
    case ({bank[1:0], way[0]})
      3'b000: return `WAY0_ARRAY(0)[bucket];
      3'b001: return `WAY1_ARRAY(0)[bucket];
      3'b010: return `WAY0_ARRAY(1)[bucket];
      3'b011: return `WAY1_ARRAY(1)[bucket];
      3'b100: return `WAY0_ARRAY(2)[bucket];
      3'b101: return `WAY1_ARRAY(2)[bucket];
      3'b110: return `WAY0_ARRAY(3)[bucket];
      default: return `WAY1_ARRAY(3)[bucket];
    endcase
  endfunction

  function automatic void set_status_word(int bank, int bucket, logic [15:0] value);
    case (bank)
      0: `STATUS_ARRAY(0)[bucket] = value;
      1: `STATUS_ARRAY(1)[bucket] = value;
      2: `STATUS_ARRAY(2)[bucket] = value;
      default: `STATUS_ARRAY(3)[bucket] = value;
    endcase
  endfunction

  function automatic void set_way_word(int bank, int bucket, int way, logic [63:0] value);
    case ({bank[1:0], way[0]})
      3'b000: `WAY0_ARRAY(0)[bucket] = value;
      3'b001: `WAY1_ARRAY(0)[bucket] = value;
      3'b010: `WAY0_ARRAY(1)[bucket] = value;
      3'b011: `WAY1_ARRAY(1)[bucket] = value;
      3'b100: `WAY0_ARRAY(2)[bucket] = value;
      3'b101: `WAY1_ARRAY(2)[bucket] = value;
      3'b110: `WAY0_ARRAY(3)[bucket] = value;
      default: `WAY1_ARRAY(3)[bucket] = value;
    endcase
  endfunction

  function automatic void fill_random(int bank, bit ways);
    for (int bucket = 0; bucket < 256; bucket++) begin
      set_status_word(bank, bucket, 16'($urandom()));
      if (ways) begin
        set_way_word(bank, bucket, 0, {$urandom(), $urandom()});
        set_way_word(bank, bucket, 1, {$urandom(), $urandom()});
      end
    end
  endfunction

  // Every word of the bank's status macro must read zero, reserved bits included.
  function automatic void check_status_zero(int bank, string after);
    int          nonzero;
    int          first;
    logic [15:0] word;
    nonzero = 0;
    first = -1;
    for (int bucket = 0; bucket < 256; bucket++) begin
      word = status_word(bank, bucket);
      if (word !== 16'h0000) begin
        if (first < 0) first = bucket;
        nonzero++;
      end
    end
    checks++;
    if (nonzero != 0) begin
      fail($sformatf("after %s, bank %0d: %0d status words not zero, the first bucket %0d holds 0x%04h", after, bank,
                     nonzero, first, status_word(bank, first)));
    end else begin
      $display("heat: after %s, bank %0d: all 256 status words zero", after, bank);
    end
  endfunction

  // BUCKET AGAINST THE MODEL
  function automatic void check_field(string after, int way, string name, logic [1:0] value, bit [1:0] expected);
    if (value !== expected) begin
      fail($sformatf("after %s: way %0d %s %0d, model %0d", after, way, name, value, expected));
    end
  endfunction

  function automatic void check_bucket(int bank, int bucket, string after);
    logic [15:0] word;
    logic [5:0]  field;
    logic [63:0] entry;
    way_t        expected;
    word = status_word(bank, bucket);
    checks++;
    if (word[7:6] !== 2'b00 || word[15:14] !== 2'b00) begin
      fail($sformatf("after %s: reserved status bits 0x%04h", after, word & 16'hC0C0));
    end
    for (int way = 0; way < 2; way++) begin
      expected = model.table_ways[bank][bucket][way];
      field = word[8 * way +: 6];
      check_field(after, way, "valid", {1'b0, field[0]}, {1'b0, expected.valid});
      if (expected.valid) begin
        check_field(after, way, "pin", {1'b0, field[1]}, {1'b0, expected.pin});
        check_field(after, way, "dirty", {1'b0, field[2]}, {1'b0, expected.dirty});
        check_field(after, way, "heat", field[4:3], expected.heat);
        check_field(after, way, "reference", {1'b0, field[5]}, {1'b0, expected.refbit});
        entry = way_word(bank, bucket, way);
        if (entry[62:0] !== {expected.page, expected.len_m1, expected.tag, expected.start}) begin
          fail($sformatf("after %s: way %0d holds start %0d len_m1 %0d page %05h, model start %0d len_m1 %0d page %05h",
                         after, way, entry[11:0], entry[43:32], entry[62:44], expected.start, expected.len_m1,
                         expected.page));
        end
      end
      $display("heat: after %s: way %0d valid %0d pin %0d dirty %0d heat %0d reference %0d", after, way, field[0],
               field[1], field[2], field[4:3], field[5]);
    end
  endfunction

  // HOST PORTS
  logic [63:0] results[$];
  logic [63:0] records[$];

  always @(posedge clk) begin
    if (res_valid === 1'b1) results.push_back(res_data);
    if (dst_valid === 1'b1) records.push_back(dst_data);
  end

  task automatic wait_ready(int limit);
    int cycles;
    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (cmd_ready !== 1'b1) fail($sformatf("cmd_ready low for %0d cycles", limit));
  endtask

  // Commands go out in consecutive cycles, and the model takes them in the same order.
  task automatic send(bit [95:0] commands[$]);
    wait_ready(2000);
    @(posedge clk);
    #1;
    foreach (commands[index]) begin
      cmd_valid = 1'b1;
      cmd_data = commands[index];
      do @(posedge clk); while (cmd_ready !== 1'b1);
      #1;
    end
    cmd_valid = 1'b0;
  endtask

  // The outcome of each command is compared in order, then the bucket once every write has reached the macro.
  task automatic run(string name, bit [95:0] commands[$]);
    bit [63:0] expected_results[$];
    bit [63:0] expected_records[$];
    int        waited;
    int        bank;
    int        bucket;
    results.delete();
    records.delete();
    foreach (commands[index]) begin
      model.execute(commands[index]);
      expected_results.push_back(model.result);
      foreach (model.records[record]) expected_records.push_back(model.records[record]);
    end
    send(commands);
    waited = 0;
    while ((results.size() < expected_results.size() || records.size() < expected_records.size()) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    repeat (32) @(negedge clk);
    if (results.size() != expected_results.size()) begin
      fail($sformatf("%s: %0d results, %0d expected", name, results.size(), expected_results.size()));
    end
    foreach (expected_results[index]) begin
      if (index < results.size() && results[index] !== expected_results[index]) begin
        fail($sformatf("%s: result %s, model %s", name, result_text(results[index]),
                       result_text(expected_results[index])));
      end
    end
    if (records.size() != expected_records.size()) begin
      fail($sformatf("%s: %0d records, %0d expected", name, records.size(), expected_records.size()));
    end
    foreach (expected_records[index]) begin
      if (index < records.size() && records[index] !== expected_records[index]) begin
        fail($sformatf("%s: record %s, model %s", name, record_text(records[index]),
                       record_text(expected_records[index])));
      end
    end
    bank = cmd_bank(commands[0]);
    bucket = bucket_of(commands[0][31:12]);
    check_bucket(bank, bucket, name);
  endtask

  // APB
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    waits = 0;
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
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0) begin
      fail($sformatf("APB access to 0x%03h: apb_ready %b, apb_slverr %b", addr, apb_ready, apb_slverr));
    end
    rdata = apb_rdata;
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_register(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] ignored;
    apb_access(1'b1, addr, wdata, ignored);
  endtask

  // CASES
  // All cases use one bucket of one region. Records of the hand lap are only counted, because the model has no hand.
  localparam bit [19:0] TAG = 20'h5A3C7;

  task automatic run_cases();
    int          bank;
    int          bucket;
    logic [31:0] word;
    int          waited;
    bit [95:0]   burst[$];

    bank = bank_of(TAG);
    bucket = bucket_of(TAG);
    $display("heat: region 0x%05h, bank %0d, bucket %0d", TAG, bank, bucket);

    // Install and heat
    run("MAP [100,199]", '{make_cmd(OP_MAP, TAG, 100, 99, 'h1000, 1'b0, 1'b0, 8'd1)});
    for (int count = 1; count <= 5; count++) begin
      run($sformatf("LOOKUP %0d of [150,150]", count), '{make_cmd(OP_LOOKUP, TAG, 150, 0, 0, 1'b0, 1'b0, 8'(count))});
    end

    // MAP over the tail: the left remnant keeps heat 3
    run("MAP [180,259]", '{make_cmd(OP_MAP, TAG, 180, 79, 'h2000, 1'b0, 1'b0, 8'd10)});

    // Two LOOKUPs in consecutive cycles raise the heat twice
    burst = '{make_cmd(OP_LOOKUP, TAG, 200, 3, 0, 1'b0, 1'b0, 8'd11), make_cmd(OP_LOOKUP, TAG, 201, 0, 0, 1'b0, 1'b0, 8'd12)};
    run("two LOOKUPs of [200,203] back to back", burst);

    // Splitting TRIM: both remnants of way 0 keep heat 3, the right one displaces way 1
    run("TRIM [120,129]", '{make_cmd(OP_TRIM, TAG, 120, 9, 0, 1'b0, 1'b0, 8'd13)});

    // Reference bits cleared by one hand lap over pinned ways
    run("PIN [100,179]", '{make_cmd(OP_PIN, TAG, 100, 79, 0, 1'b0, 1'b0, 8'd14)});
    records.delete();
    apb_write_register(ADDR_WATERMARK, 32'd512);
    repeat (3000) @(negedge clk);
    apb_write_register(ADDR_WATERMARK, 32'd0);
    repeat (100) @(negedge clk);
    if (records.size() != 0) fail($sformatf("the hand lap sent %0d records over pinned ways", records.size()));
    for (int way = 0; way < 2; way++) model.table_ways[bank][bucket][way].refbit = 1'b0;
    check_bucket(bank, bucket, "a hand lap");

    // Splitting TRIM of a pinned, unreferenced extent into a free way and its own
    run("TRIM [100,119]", '{make_cmd(OP_TRIM, TAG, 100, 19, 0, 1'b0, 1'b0, 8'd15)});
    run("TRIM [140,149]", '{make_cmd(OP_TRIM, TAG, 140, 9, 0, 1'b0, 1'b0, 8'd16)});

    // MAP over a whole hot extent: the new extent takes its way with heat 0
    run("MAP [130,139]", '{make_cmd(OP_MAP, TAG, 130, 9, 'h3000, 1'b1, 1'b0, 8'd17)});
    burst = '{make_cmd(OP_LOOKUP, TAG, 160, 0, 0, 1'b0, 1'b0, 8'd18), make_cmd(OP_LOOKUP, TAG, 161, 0, 0, 1'b0, 1'b0, 8'd19),
              make_cmd(OP_LOOKUP, TAG, 135, 0, 0, 1'b0, 1'b0, 8'd20), make_cmd(OP_LOOKUP, TAG, 136, 0, 0, 1'b0, 1'b0, 8'd21)};
    run("four LOOKUPs back to back", burst);

    // One TRIM over both ways: each remnant keeps the heat of its own parent
    run("TRIM [135,155]", '{make_cmd(OP_TRIM, TAG, 135, 20, 0, 1'b0, 1'b0, 8'd22)});

    // BIST of the status macro over random contents
    fill_random(bank, 1'b0);
    apb_write_register(ADDR_BIST_CTRL, 32'h1 << (3 * bank + 2));
    apb_write_register(ADDR_BIST_START, 32'h1);
    repeat (64) @(negedge clk);
    waited = 0;
    do begin
      apb_access(1'b0, ADDR_BIST_STATUS, 32'h0, word);
      waited++;
    end while (word[0] !== 1'b0 && waited < 2000);
    if (word[0] !== 1'b0) fail("BIST still running");
    apb_access(1'b0, ADDR_BIST_DONE, 32'h0, word);
    if (word !== 32'h1 << (3 * bank + 2)) fail($sformatf("BIST_DONE 0x%08h", word));
    apb_access(1'b0, ADDR_BIST_FAIL, 32'h0, word);
    if (word !== 32'h0) fail($sformatf("BIST_FAIL 0x%08h", word));
    check_status_zero(bank, "a BIST of the status macro");
    model.clear_bank(bank);
    run("LOOKUP [100,259] after BIST", '{make_cmd(OP_LOOKUP, TAG, 100, 159, 0, 1'b0, 1'b0, 8'd23)});
  endtask

  // RUN
  initial begin
    model = new();

    // Random macro contents before reset
    for (int bank = 0; bank < 4; bank++) begin
      int nonzero;
      fill_random(bank, 1'b1);
      nonzero = 0;
      for (int bucket = 0; bucket < 256; bucket++) nonzero += (status_word(bank, bucket) != 16'h0000);
      $display("heat: before reset, bank %0d: %0d of 256 status words not zero", bank, nonzero);
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    wait_ready(1000);
    for (int bank = 0; bank < 4; bank++) check_status_zero(bank, "the reset sweep");

    run_cases();

    $display("heat: %0d bucket and macro checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("heat: PASS");
    end else begin
      $display("heat: FAIL (%0d errors)", errors);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    fail("the run was still going after 1 ms of simulated time");
    $display("heat: FAIL (%0d errors)", errors);
    $fatal(1, "time-out");
  end

endmodule
