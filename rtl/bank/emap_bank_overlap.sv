// Tag and range-overlap compare of both ways, with the status updates that publish at E6.
module emap_bank_overlap (
  input  logic             is_lookup,
  input  logic             is_pin,
  input  logic             is_unpin,
  input  logic             is_clean,
  input  logic             is_hand,
  input  logic             hand_allowed,

  input  logic [19:0]      tag,
  input  logic [11:0]      start,
  input  logic [11:0]      len_m1,
  input  logic [11:0]      last,
  input  logic [18:0]      page,

  input  logic [62:0]      way0,
  input  logic [62:0]      way1,
  input  logic [11:0]      status,

  output logic [11:0]      status_next,
  output logic [1:0]       status_changed,
  output logic [1:0]       overlap,
  output logic             lower0,               // way 0 starts below way 1
  output logic [1:0]       hit,
  output logic [1:0]       change_count,
  output logic [1:0]       evict,
  output logic             progress,

  output logic [1:0]       left_exists,
  output logic [1:0][11:0] left_len_m1,
  output logic [1:0]       right_exists,
  output logic [1:0][11:0] right_len_m1,
  output logic [1:0][18:0] right_page,
  output logic [1:0][11:0] released_start,
  output logic [1:0][11:0] released_len_m1,
  output logic [1:0][18:0] released_page
);

  logic [1:0][62:0] way;
  logic [1:0][5:0]  field;
  logic [1:0][5:0]  field_next;
  logic [1:0][11:0] way_start;
  logic [1:0][11:0] way_len_m1;
  logic [1:0][19:0] way_tag;
  logic [1:0][18:0] way_page;

  logic [1:0][12:0] before_start;            // s - 1 - start, negative when the way starts at or after s
  logic [1:0][13:0] after_end;               // start + len_m1 - e - 1, negative when the way ends at or before e
  logic [1:0][12:0] start_to_last;           // e - start
  logic [1:0][13:0] end_from_start;          // start + len_m1 - s
  logic [1:0][18:0] offset_page;             // page + s - start
  logic [1:0][18:0] way_page_at_start;       // page + s
  logic [1:0][18:0] command_page_at_way;     // command page + start
  logic [1:0]       tag_equal;
  logic [1:0]       starts_before;
  logic [1:0]       ends_after;
  logic [1:0]       clean_match;
  logic [1:0]       raise;
  logic [1:0][1:0]  heat_raised;

  assign way[0]   = way0;
  assign way[1]   = way1;
  assign field[0] = status[5:0];
  assign field[1] = status[11:6];

  // PER WAY ARITHMETIC
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      way_start[k]  = way[k][11:0];
      way_tag[k]    = way[k][31:12];
      way_len_m1[k] = way[k][43:32];
      way_page[k]   = way[k][62:44];

      before_start[k]        = {1'b0, start} - {1'b0, way_start[k]} - 13'd1;
      after_end[k]           = {2'b00, way_start[k]} + {2'b00, way_len_m1[k]} - {2'b00, last} - 14'd1;
      start_to_last[k]       = {1'b0, last} - {1'b0, way_start[k]};
      end_from_start[k]      = {2'b00, way_start[k]} + {2'b00, way_len_m1[k]} - {2'b00, start};
      offset_page[k]         = way_page[k] + {7'd0, start} - {7'd0, way_start[k]};
      right_page[k]          = way_page[k] + {7'd0, last} - {7'd0, way_start[k]} + 19'd1;
      way_page_at_start[k]   = way_page[k] + {7'd0, start};
      command_page_at_way[k] = page + {7'd0, way_start[k]};

      tag_equal[k]     = (way_tag[k] == tag);
      starts_before[k] = !before_start[k][12];
      ends_after[k]    = !after_end[k][13];
      overlap[k]       = field[k][0] && tag_equal[k] && !start_to_last[k][12] && !end_from_start[k][13];
    end
  end

  // REMNANTS AND RELEASED RANGE
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      left_exists[k]    = overlap[k] && starts_before[k];
      left_len_m1[k]    = before_start[k][11:0];
      right_exists[k]   = overlap[k] && ends_after[k];
      right_len_m1[k]   = after_end[k][11:0];
      released_start[k] = starts_before[k] ? start : way_start[k];
      released_page[k]  = starts_before[k] ? offset_page[k] : way_page[k];
      case ({starts_before[k], ends_after[k]})
        2'b00:   released_len_m1[k] = way_len_m1[k];
        2'b01:   released_len_m1[k] = start_to_last[k][11:0];
        2'b10:   released_len_m1[k] = end_from_start[k][11:0];
        default: released_len_m1[k] = len_m1;
      endcase
    end
  end

  // LOOKUP HIT
  // Two overlapping ways belong to one region and never share a start.
  assign lower0 = (way_start[0] < way_start[1]);
  assign hit[0] = overlap[0] && (!overlap[1] || lower0);
  assign hit[1] = overlap[1] && (!overlap[0] || !lower0);

  // STATUS UPDATE
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      clean_match[k] = overlap[k] && !starts_before[k] && !ends_after[k] &&
                       (way_page_at_start[k] == command_page_at_way[k]);
      raise[k]       = is_lookup && hit[k];
      heat_raised[k] = (field[k][4:3] == 2'd3) ? 2'd3 : field[k][4:3] + 2'd1;
      evict[k]       = is_hand && hand_allowed && field[k][0] && !field[k][1] && !field[k][2] && !field[k][5];

      field_next[k] = field[k];
      if (raise[k]) begin
        field_next[k][5]   = 1'b1;
        field_next[k][4:3] = heat_raised[k];
      end
      if (is_pin && overlap[k]) begin
        field_next[k][1] = 1'b1;
      end
      if (is_unpin && overlap[k]) begin
        field_next[k][1] = 1'b0;
      end
      if (is_clean && clean_match[k]) begin
        field_next[k][2] = 1'b0;
      end
      if (is_hand && hand_allowed && field[k][0] && field[k][5]) begin
        field_next[k][5] = 1'b0;
      end
      if (evict[k]) begin
        field_next[k] = 6'd0;
      end

      status_changed[k] = (field_next[k] != field[k]);
    end
  end

  assign status_next = {field_next[1], field_next[0]};

  // COUNTS
  // Only PIN, UNPIN and CLEAN report a count, and they change only the pin or dirty bit.
  always_comb begin
    change_count = 2'd0;
    for (int k = 0; k < 2; k++) begin
      if ((is_pin || is_unpin || is_clean) && status_changed[k]) begin
        change_count = change_count + 2'd1;
      end
    end
  end

  assign progress = is_hand && (status_changed != 2'b00);

endmodule
