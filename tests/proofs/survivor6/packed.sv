// Records from the pipeline reach the bank's victim buffer packed from slot 0 in every cycle from reset.
module survivor6_packed (
  input logic clk,
  input logic rst_n
);

  logic [2:0] push_valid;

  // Every bank input left open here is free in every cycle, and so is every macro output.
  emap_bank u_bank (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .\u_victim.push_valid   (push_valid)
  );

  logic first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    assert (push_valid == 3'b000 || push_valid == 3'b001 || push_valid == 3'b011 || push_valid == 3'b111);
  end

endmodule
