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

  // Test mode takes the reset straight from the pin so that scan controls it.
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
