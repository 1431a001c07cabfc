// Split and trim unit: places the new extent and the remnants of a MAP or TRIM and lists its records.
module emap_bank_split (
  input  logic             is_map,
  input  logic             is_trim,

  input  logic [19:0]      tag,
  input  logic [11:0]      start,
  input  logic [11:0]      len_m1,
  input  logic [11:0]      last,
  input  logic [18:0]      page,
  input  logic             dirty,
  input  logic             pin,

  input  logic [62:0]      way0,
  input  logic [62:0]      way1,
  input  logic [11:0]      status,

  input  logic [1:0]       overlap,
  input  logic             lower0,
  input  logic [1:0]       left_exists,
  input  logic [1:0][11:0] left_len_m1,
  input  logic [1:0]       right_exists,
  input  logic [1:0][11:0] right_len_m1,
  input  logic [1:0][18:0] right_page,
  input  logic [1:0][11:0] released_start,
  input  logic [1:0][11:0] released_len_m1,
  input  logic [1:0][18:0] released_page,

  output logic [62:0]      way0_next,
  output logic [62:0]      way1_next,
  output logic [11:0]      status_next,
  output logic [1:0]       way_write,
  output logic [1:0]       status_changed,
  output logic             nospace,
  output logic [2:0]       record_valid,         // packed from slot 0
  output logic [2:0][63:0] record,
  output logic [1:0]       record_count,
  output logic [2:0]       free_change            // free ways after minus before, signed
);

  // Extent indices in placement order
  localparam int NEW   = 0;
  localparam int LEFT  = 1;
  localparam int RIGHT = 2;

  logic [1:0][62:0] way;
  logic [1:0][5:0]  field;
  logic [1:0]       valid;
  logic [1:0]       clean_victim;
  logic [1:0]       dirty_victim;

  logic [2:0]       extent_exists;
  logic [2:0]       extent_has_own;
  logic [2:0]       extent_own_way;
  logic [2:0][62:0] extent_entry;
  logic [2:0][5:0]  extent_field;

  logic [1:0]       taken;
  logic [2:0]       placed;
  logic [2:0]       placed_way;
  logic [1:0]       displaced;
  logic [1:0][2:0]  given_extent;             // per way, one-hot over NEW, LEFT and RIGHT
  logic             would_leave_pinned;
  logic             split_op;
  logic             left_parent;
  logic             right_parent;
  logic             lower_way;
  logic             new_own_way;

  logic [6:0]       candidate_valid;
  logic [6:0][63:0] candidate;
  logic [1:0][62:0] way_next;
  logic [1:0][5:0]  field_next;
  logic [1:0]       valid_after;

  assign split_op = is_map || is_trim;
  assign way[0]   = way0;
  assign way[1]   = way1;
  assign field[0] = status[5:0];
  assign field[1] = status[11:6];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      valid[k]        = field[k][0];
      clean_victim[k] = valid[k] && !overlap[k] && !field[k][1] && !field[k][2];
      dirty_victim[k] = valid[k] && !overlap[k] && !field[k][1] && field[k][2];
    end
  end

  // EXTENTS TO PLACE
  // At most one overlapping way starts before s and at most one ends after e, because extents of one region never
  // overlap, so each remnant has a single parent.
  assign left_parent  = left_exists[1];
  assign right_parent = right_exists[1];
  assign lower_way    = (overlap == 2'b11) ? !lower0 : overlap[1];
  assign new_own_way  = !overlap[0];

  always_comb begin
    extent_exists[NEW]  = is_map;
    extent_has_own[NEW] = (overlap != 2'b00);
    extent_own_way[NEW] = new_own_way;
    extent_entry[NEW]   = {page, len_m1, tag, start};
    extent_field[NEW]   = {1'b1, 2'd0, dirty, pin, 1'b1};

    extent_exists[LEFT]  = split_op && (left_exists != 2'b00);
    extent_has_own[LEFT] = 1'b1;
    extent_own_way[LEFT] = left_parent;
    extent_entry[LEFT]   = {way[left_parent][62:44], left_len_m1[left_parent], tag, way[left_parent][11:0]};
    extent_field[LEFT]   = field[left_parent];

    extent_exists[RIGHT]  = split_op && (right_exists != 2'b00);
    extent_has_own[RIGHT] = 1'b1;
    extent_own_way[RIGHT] = right_parent;
    extent_entry[RIGHT]   = {right_page[right_parent], right_len_m1[right_parent], tag, last + 12'd1};
    extent_field[RIGHT]   = field[right_parent];
  end

  // PLACEMENT
  // Rules in order: free way, own way, clean unpinned way, dirty unpinned way. Way 0 wins a tie.
  always_comb begin
    taken        = 2'b00;
    placed       = 3'b000;
    placed_way   = 3'b000;
    displaced    = 2'b00;
    given_extent = '0;
    for (int x = 0; x < 3; x++) begin
      if (extent_exists[x]) begin
        if (!valid[0] && !taken[0]) begin
          placed[x]     = 1'b1;
          placed_way[x] = 1'b0;
        end else if (!valid[1] && !taken[1]) begin
          placed[x]     = 1'b1;
          placed_way[x] = 1'b1;
        end else if (extent_has_own[x] && !taken[extent_own_way[x]]) begin
          placed[x]     = 1'b1;
          placed_way[x] = extent_own_way[x];
        end else if (clean_victim[0] && !taken[0]) begin
          placed[x]     = 1'b1;
          placed_way[x] = 1'b0;
          displaced[0]  = 1'b1;
        end else if (clean_victim[1] && !taken[1]) begin
          placed[x]     = 1'b1;
          placed_way[x] = 1'b1;
          displaced[1]  = 1'b1;
        end else if (dirty_victim[0] && !taken[0]) begin
          placed[x]     = 1'b1;
          placed_way[x] = 1'b0;
          displaced[0]  = 1'b1;
        end else if (dirty_victim[1] && !taken[1]) begin
          placed[x]     = 1'b1;
          placed_way[x] = 1'b1;
          displaced[1]  = 1'b1;
        end
        if (placed[x]) begin
          taken[placed_way[x]]            = 1'b1;
          given_extent[placed_way[x]][x]  = 1'b1;
        end
      end
    end
  end

  // NOSPACE
  always_comb begin
    would_leave_pinned = 1'b0;
    for (int x = 0; x < 3; x++) begin
      if (extent_exists[x] && !placed[x] && extent_field[x][1]) begin
        would_leave_pinned = 1'b1;
      end
    end
  end

  assign nospace = split_op && would_leave_pinned;

  // NEW WAY CONTENTS
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      way_next[k]   = way[k];
      field_next[k] = field[k];
      if (overlap[k]) begin
        field_next[k] = 6'd0;
      end
      for (int x = 0; x < 3; x++) begin
        if (given_extent[k][x]) begin
          way_next[k]   = extent_entry[x];
          field_next[k] = extent_field[x];
        end
      end
      if (nospace || !split_op) begin
        way_next[k]   = way[k];
        field_next[k] = field[k];
      end
      way_write[k]      = split_op && !nospace && (given_extent[k] != 3'b000);
      status_changed[k] = (field_next[k] != field[k]);
      valid_after[k]    = field_next[k][0];
    end
  end

  assign way0_next   = way_next[0];
  assign way1_next   = way_next[1];
  assign status_next = {field_next[1], field_next[0]};

  always_comb begin
    free_change = 3'd0;
    for (int k = 0; k < 2; k++) begin
      free_change = free_change + {2'b00, valid[k]} - {2'b00, valid_after[k]};
    end
  end

  // RECORDS
  // Released ranges (lower start first), displaced extents (way 0 first), then extents that left.
  always_comb begin
    candidate_valid[0] = overlap != 2'b00;
    candidate[0]       = {1'b0, released_page[lower_way], released_len_m1[lower_way], tag,
                          released_start[lower_way]};
    candidate_valid[1] = overlap == 2'b11;
    candidate[1]       = {1'b0, released_page[!lower_way], released_len_m1[!lower_way], tag,
                          released_start[!lower_way]};
    for (int k = 0; k < 2; k++) begin
      candidate_valid[2 + k] = displaced[k];
      candidate[2 + k]       = {field[k][2], way[k]};
    end
    for (int x = 0; x < 3; x++) begin
      candidate_valid[4 + x] = extent_exists[x] && !placed[x];
      candidate[4 + x]       = {extent_field[x][2], extent_entry[x]};
    end
    if (nospace || !split_op) begin
      candidate_valid = '0;
    end
  end

  // Never more than three records, so the packing keeps the first three.
  always_comb begin
    logic [2:0] count;
    count        = 3'd0;
    record       = '0;
    record_valid = 3'b000;
    for (int i = 0; i < 7; i++) begin
      if (candidate_valid[i]) begin
        if (count == 3'd0) begin
          record[0]       = candidate[i];
          record_valid[0] = 1'b1;
        end
        if (count == 3'd1) begin
          record[1]       = candidate[i];
          record_valid[1] = 1'b1;
        end
        if (count == 3'd2) begin
          record[2]       = candidate[i];
          record_valid[2] = 1'b1;
        end
        count = count + 3'd1;
      end
    end
  end

  assign record_count = {1'b0, record_valid[1]} + {1'b0, record_valid[2]} + {1'b0, record_valid[0]};

endmodule
