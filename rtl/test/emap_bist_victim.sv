// March C- BIST engine for the victim queue macro.
module emap_bist_victim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        func_hold,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [63:0] bist_din,
  input  logic [63:0] dout
);

  logic        busy;
  logic        access;
  logic        write;
  logic        read;
  logic        data;
  logic        finish;
  logic        pass_b_unused;
  logic        launch;

  logic        done_q;
  logic        fail_q;
  logic        read_q;
  logic        expect_q;
  logic        check_q;
  logic        check_expect_q;
  logic [63:0] capture_q;
  logic        mismatch;

  // SEQUENCER
  assign launch = bist_start && !busy;

  emap_bist_march u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (launch),
    .second_pass (1'b0),
    .busy        (busy),
    .bist_en     (bist_en),
    .access      (access),
    .write       (write),
    .read        (read),
    .data        (data),
    .addr        (bist_addr),
    .pass_b      (pass_b_unused),
    .finish      (finish)
  );

  // MACRO PINS
  assign bist_men = access;
  assign bist_wen = write;
  assign bist_ren = read;
  assign bist_din = {64{data}};

  // READ DATA CAPTURE
  // Read data is registered straight from the macro pins and compared a cycle later, because the macro's
  // clock-to-output time leaves no room for the compare in the read cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      expect_q <= 1'b0;
      check_q <= 1'b0;
      check_expect_q <= 1'b0;
      capture_q <= 64'h0;
    end else begin
      read_q <= access && read;
      expect_q <= data;
      check_q <= read_q;
      check_expect_q <= expect_q;
      if (read_q) begin
        capture_q <= dout;
      end
    end
  end

  // COMPARE
  assign mismatch = |(capture_q ^ {64{check_expect_q}});

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (launch) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      if (finish) begin
        done_q <= 1'b1;
      end
      fail_q <= fail_q || (check_q && mismatch);
    end
  end

  assign bist_busy = busy;
  assign func_hold = busy;
  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
