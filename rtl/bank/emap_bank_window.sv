// In-flight window compare: the newest published view of a bucket replaces the macro data.
module emap_bank_window (
  input  logic [7:0]   bucket,

  input  logic [62:0]  memory_way0,
  input  logic [62:0]  memory_way1,
  input  logic [11:0]  memory_status,

  input  logic [3:0]   entry_valid,          // entry 0 is the newest
  input  logic [3:0][7:0]  entry_bucket,
  input  logic [3:0][62:0] entry_way0,
  input  logic [3:0][62:0] entry_way1,
  input  logic [3:0][11:0] entry_status,

  output logic [62:0]  view_way0,
  output logic [62:0]  view_way1,
  output logic [11:0]  view_status
);

  logic [3:0] match;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      match[i] = entry_valid[i] && (entry_bucket[i] == bucket);
    end
  end

  // NEWEST MATCH FIRST
  always_comb begin
    view_way0   = memory_way0;
    view_way1   = memory_way1;
    view_status = memory_status;
    for (int i = 3; i >= 0; i--) begin
      if (match[i]) begin
        view_way0   = entry_way0[i];
        view_way1   = entry_way1[i];
        view_status = entry_status[i];
      end
    end
  end

endmodule
