// Enable of one bank's root clock gate.
module emap_gate_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic wake,
  input  logic issue,
  input  logic credit_out,
  input  logic idle,
  output logic enable
);

  localparam logic [2:0] SettleCycles = 3'd6;

  logic [2:0] age_q;
  logic [1:0] idle_run_q;
  logic       settled;
  logic       quiet;

  assign settled = (age_q == SettleCycles);
  assign quiet = enable && settled && idle && !credit_out && !issue;

  // A wake restarts the settle count even on an open gate, because the bank's idle flag lags the event by
  // several cycles and would otherwise let the gate close on a stale idle reading.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      age_q <= '0;
      idle_run_q <= '0;
    end else if (wake) begin
      enable <= 1'b1;
      age_q <= '0;
      idle_run_q <= '0;
    end else begin
      if (enable && !settled) begin
        age_q <= age_q + 3'd1;
      end

      if (!quiet) begin
        idle_run_q <= '0;
      end else if (idle_run_q == 2'd2) begin
        idle_run_q <= '0;
        enable <= 1'b0;
      end else begin
        idle_run_q <= idle_run_q + 2'd1;
      end
    end
  end

endmodule
