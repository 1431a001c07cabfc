// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module emap_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  emap_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Test mode takes the reset straight from the pin so that scan controls it. The
  // mux is a kit cell, because synthesis otherwise adds a hazard term that lets the
  // raw reset reach the flops beside the synchronizer.
  sg13g2_mux2_1 u_mux (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
