// Clock-hand evictor of the bank.
module emap_bank_hand (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       evict_en,
  input  logic [9:0] evict_watermark,
  input  logic [9:0] free_count,
  input  logic       table_command,        // MAP, TRIM, PIN, UNPIN or CLEAN arrived
  input  logic       hold,
  input  logic       places_free,          // both hand places of the victim buffer are free

  input  logic       visit_done,
  input  logic       visit_progress,       // the visit evicted or cleared a reference bit
  input  logic       grant,

  output logic       request,
  output logic [7:0] bucket,
  output logic       running
);

  logic       enable_seen;
  logic [9:0] watermark_seen;
  logic       settings_changed;
  logic [8:0] idle_visits;
  logic       lapped;

  assign settings_changed = (evict_en != enable_seen) || (evict_watermark != watermark_seen);
  assign lapped           = idle_visits[8];
  assign running          = evict_en && (free_count < evict_watermark) && !lapped;
  assign request          = running && !hold && places_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen    <= 1'b0;
      watermark_seen <= '0;
      idle_visits    <= '0;
      bucket         <= '0;
    end else begin
      enable_seen    <= evict_en;
      watermark_seen <= evict_watermark;

      if (grant) begin
        bucket <= bucket + 8'd1;
      end

      // LAP WITHOUT PROGRESS
      if (settings_changed || table_command || hold) begin
        idle_visits <= '0;
      end else if (visit_done) begin
        if (visit_progress) begin
          idle_visits <= '0;
        end else if (!lapped) begin
          idle_visits <= idle_visits + 9'd1;
        end
      end
    end
  end

endmodule
