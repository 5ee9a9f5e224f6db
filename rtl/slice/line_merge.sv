// Unique lines of a quad (S10) and the cross-view merge with the pairing buffer (S11).
module line_merge
  import tfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // S9
  input  logic                              s9_valid,
  input  logic                              s9_view,
  input  logic [4*QUAD_LANES*LINE_BITS-1:0] s9_lines,
  input  logic [12*QUAD_LANES-1:0]          s9_lane_fields,

  // PIPELINE HOLD
  output logic                              stall,
  output logic                              stall_next,

  // REQUEST QUEUE
  output logic                              segment_write,
  output logic                              segment_open,
  output logic [4*QUAD_LANES*LINE_BITS-1:0] segment_lines,
  output logic [4*QUAD_LANES-1:0]           segment_mask,
  output logic [8*LINE_BITS-1:0]            segment_unique_lines,
  output logic [7:0]                        segment_unique_mask,
  output logic                              segment_close,
  output logic [7:0]                        segment_close_mask,
  input  logic [1:0]                        segments_used,

  // LATENCY FIFO
  output logic                              entry_write,
  output logic [LANE_DATA_BITS-1:0]         entry_data,
  output logic [SLOT_BITS:0]                slots_issued,
  input  logic                              fifo_room,
  input  logic                              ring_room,

  // BIST
  input  logic                              slot_clear,
  output logic                              busy
);

  localparam int CORNERS = 4 * QUAD_LANES;
  localparam int PAIR_LINES = 8;
  localparam int FIELD_BITS = 12;

  // Lines of one quad are its level base plus an offset below 2^18, so the low 18 bits decide
  // whether two of its corners name the same line.
  localparam int MATCH_BITS = 18;
  localparam int HIGH_BITS = LINE_BITS - MATCH_BITS;

  logic advance;

  assign advance = !stall;

  function automatic logic [4:0] count_ones(input logic [7:0] bits);
    logic [1:0] pairs [4];
    logic [2:0] quads [2];
    for (int i = 0; i < 4; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    return 5'(quads[0]) + 5'(quads[1]);
  endfunction

  // S10 REGISTERS
  logic                  s10_valid;
  logic                  s10_view;
  logic [4:0]            s10_count;
  logic [CORNERS-1:0]    s10_first;
  logic [CORNERS-1:0][LINE_BITS-1:0]     s10_lines;
  logic [CORNERS-1:0][3:0]               s10_lane_slot;
  logic [QUAD_LANES-1:0][3:0]            s10_lane_base;
  logic [CORNERS-1:0][3:0]               s10_first_corner;
  logic [CORNERS-1:0][PAIR_LINES-1:0]    s10_match;          // [c][j]: corner c has line j of the quad ahead
  logic [QUAD_LANES-1:0][FIELD_BITS-1:0] s10_fields;
  logic                  s10_clk;

  // S10 REPEATED CORNERS
  logic [LINE_BITS-1:0] corner_line [CORNERS];
  logic [CORNERS-1:0]   repeat_of [CORNERS];      // [c][d]: corner c has the line of earlier corner d
  logic [CORNERS-1:0]   first_seen;
  logic [3:0]           first_corner [CORNERS];   // earliest corner with the same line

  always_comb begin
    for (int c = 0; c < CORNERS; c++) begin
      corner_line[c] = s9_lines[LINE_BITS*c +: LINE_BITS];
    end
  end

  always_comb begin
    for (int c = 0; c < CORNERS; c++) begin
      repeat_of[c] = '0;
      for (int d = 0; d < c; d++) begin
        repeat_of[c][d] = corner_line[c][MATCH_BITS-1:0] == corner_line[d][MATCH_BITS-1:0];
      end
      first_seen[c] = !(|repeat_of[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < CORNERS; c++) begin
      first_corner[c] = 4'(c) & {4{first_seen[c]}};
      for (int d = 0; d < c; d++) begin
        first_corner[c] = first_corner[c] | (4'(d) & {4{repeat_of[c][d] & first_seen[d]}});
      end
    end
  end

  // S10 ORDER BY LANE
  // The order of a corner is its lane's base plus its order within the lane. The two parts meet
  // in S11, to split the count over both stages.
  logic [1:0] lane_order [CORNERS];      // first-seen corners before corner c in its lane
  logic [3:0] lane_slot [CORNERS];       // one-hot lane order of a first-seen corner
  logic [2:0] lane_total [QUAD_LANES];
  logic [3:0] lane_base [QUAD_LANES];
  logic [4:0] unique_count;

  always_comb begin
    for (int l = 0; l < QUAD_LANES; l++) begin
      lane_total[l] = 3'(first_seen[4*l]) + 3'(first_seen[4*l+1]) + 3'(first_seen[4*l+2]) + 3'(first_seen[4*l+3]);
      lane_order[4*l] = 2'd0;
      lane_order[4*l+1] = 2'(first_seen[4*l]);
      lane_order[4*l+2] = 2'(first_seen[4*l]) + 2'(first_seen[4*l+1]);
      lane_order[4*l+3] = 2'(first_seen[4*l]) + 2'(first_seen[4*l+1]) + 2'(first_seen[4*l+2]);
    end
    lane_base[0] = 4'd0;
    lane_base[1] = 4'(lane_total[0]);
    lane_base[2] = 4'(lane_total[0]) + 4'(lane_total[1]);
    lane_base[3] = 4'(lane_total[0]) + 4'(lane_total[1]) + 4'(lane_total[2]);
    unique_count = 5'(lane_total[0]) + 5'(lane_total[1]) + 5'(lane_total[2]) + 5'(lane_total[3]);
    for (int c = 0; c < CORNERS; c++) begin
      for (int i = 0; i < 4; i++) begin
        lane_slot[c][i] = first_seen[c] && lane_order[c] == 2'(i);
      end
    end
  end

  // S10 REGISTER VIEWS
  // Icarus takes no bit select after a variable index into a packed array, so those selects read these copies.
  logic [3:0]            slot_of [CORNERS];
  logic [PAIR_LINES-1:0] match_of [CORNERS];

  always_comb begin
    for (int c = 0; c < CORNERS; c++) begin
      slot_of[c] = s10_lane_slot[c];
      match_of[c] = s10_match[c];
    end
  end

  // S11 ORDER
  logic [3:0]            order [CORNERS];              // first-seen corners before corner c
  logic [PAIR_LINES-1:0] lane_base_hot [QUAD_LANES];
  logic [3:0]            corner_index [CORNERS];
  logic                  s10_small;                    // at most 8 lines, so the quad may pair

  always_comb begin
    for (int l = 0; l < QUAD_LANES; l++) begin
      for (int m = 0; m < PAIR_LINES; m++) begin
        lane_base_hot[l][m] = s10_lane_base[l] == 4'(m);
      end
    end
    for (int c = 0; c < CORNERS; c++) begin
      order[c] = s10_lane_base[c/4] + {2'b00, slot_of[c][3] | slot_of[c][2], slot_of[c][3] | slot_of[c][1]};
    end
    for (int c = 0; c < CORNERS; c++) begin
      corner_index[c] = order[s10_first_corner[c]];
    end
  end

  assign s10_small = s10_count <= 5'd8;

  // S11 UNIQUE LINES
  // Only a quad of at most 8 lines is compacted, for the pairing buffer and the pair's union.
  logic [PAIR_LINES-1:0] unique_mask;
  logic [CORNERS-1:0]    unique_select [PAIR_LINES];   // [k][c]: corner c brings unique line k
  logic [LINE_BITS-1:0]  unique_line [PAIR_LINES];

  always_comb begin
    for (int k = 0; k < PAIR_LINES; k++) begin
      unique_mask[k] = s10_count > 5'(k);
      unique_select[k] = '0;
      unique_line[k] = '0;
      for (int c = k; c < CORNERS; c++) begin
        for (int i = 0; i <= k && i < 4; i++) begin
          unique_select[k][c] = unique_select[k][c] | (slot_of[c][i] & lane_base_hot[c/4][k-i]);
        end
        unique_line[k] = unique_line[k] | (s10_lines[c] & {LINE_BITS{unique_select[k][c]}});
      end
    end
  end

  // S10 HIGH BITS
  // The high bits of one quad's lines are those of its level base, or one more where the offset
  // carried. Seen from corner 0, every corner has the same high bits, one more or one less.
  logic [HIGH_BITS-1:0] high_base;
  logic [HIGH_BITS-1:0] high_up;
  logic [HIGH_BITS-1:0] high_down;
  logic [CORNERS-1:0]   corner_high_same;
  logic [CORNERS-1:0]   corner_high_up;

  assign high_base = corner_line[0][LINE_BITS-1:MATCH_BITS];
  assign high_up = high_base + 1'b1;
  assign high_down = high_base - 1'b1;

  always_comb begin
    for (int c = 0; c < CORNERS; c++) begin
      corner_high_same[c] = corner_line[c][LINE_BITS-1:MATCH_BITS] == high_base;
      corner_high_up[c] = corner_line[c][LINE_BITS-1:MATCH_BITS] == high_up;
    end
  end

  // S10 MATCH WITH THE QUAD AHEAD
  // The quad in S10 is compared here with the lines of the quad in S11, which is the pairing buffer's
  // content when this quad reaches S11. The S11 decision then starts from registered matches.
  logic [PAIR_LINES-1:0] ahead_high_same;
  logic [PAIR_LINES-1:0] ahead_high_up;
  logic [PAIR_LINES-1:0] ahead_high_down;
  logic [PAIR_LINES-1:0] ahead_match [CORNERS];

  always_comb begin
    for (int j = 0; j < PAIR_LINES; j++) begin
      ahead_high_same[j] = unique_line[j][LINE_BITS-1:MATCH_BITS] == high_base;
      ahead_high_up[j] = unique_line[j][LINE_BITS-1:MATCH_BITS] == high_up;
      ahead_high_down[j] = unique_line[j][LINE_BITS-1:MATCH_BITS] == high_down;
    end
    for (int c = 0; c < CORNERS; c++) begin
      for (int j = 0; j < PAIR_LINES; j++) begin
        if (corner_high_same[c]) begin
          ahead_match[c][j] = ahead_high_same[j];
        end else if (corner_high_up[c]) begin
          ahead_match[c][j] = ahead_high_up[j];
        end else begin
          ahead_match[c][j] = ahead_high_down[j];
        end
        ahead_match[c][j] = ahead_match[c][j] && unique_mask[j]
                          && corner_line[c][MATCH_BITS-1:0] == unique_line[j][MATCH_BITS-1:0];
      end
    end
  end

  // S10 LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
    end else if (advance) begin
      s10_valid <= s9_valid;
    end
  end

  clock_gate u_gate_s10 (
    .clk        (clk),
    .enable     (advance & s9_valid),
    .test_enable(scan_en),
    .gated_clk  (s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    s10_view <= s9_view;
    s10_count <= unique_count;
    s10_first <= first_seen;
    for (int c = 0; c < CORNERS; c++) begin
      s10_lines[c] <= corner_line[c];
      s10_lane_slot[c] <= lane_slot[c];
      s10_first_corner[c] <= first_corner[c];
      s10_match[c] <= ahead_match[c];
    end
    for (int l = 0; l < QUAD_LANES; l++) begin
      s10_lane_base[l] <= lane_base[l];
      s10_fields[l] <= s9_lane_fields[FIELD_BITS*l +: FIELD_BITS];
    end
  end

  // ENTRY REGISTERS
  // Each quad's lane entry waits here for one slot. The entry of a quad in the pairing buffer
  // learns its free count only when the next slot shows whether its partner came.
  logic                  entry_valid;
  logic                  entry_open;                    // eye-0 quad in the pairing buffer
  logic                  entry_second;                  // eye-1 quad of a pair
  logic                  entry_view;
  logic [QUAD_LANES-1:0][FIELD_BITS-1:0] entry_fields;
  logic [CORNERS-1:0][3:0]               entry_index;
  logic [SLOT_BITS-1:0]  entry_base;
  logic [4:0]            entry_count;
  logic [3:0]            entry_pair_count;
  logic [PAIR_LINES-1:0] entry_new;
  logic [PAIR_LINES-1:0][2:0]            entry_position;
  logic                  entry_clk;

  // PAIRING BUFFER
  // The buffered eye-0 lines sit in the open segment at the tail of the request queue, and its
  // lane entry in the entry registers.
  logic pair_open;

  assign pair_open = entry_valid & entry_open;

  // CROSS-VIEW MERGE
  logic [CORNERS-1:0]    corner_buffered;
  logic [2:0]            corner_position [CORNERS];
  logic [PAIR_LINES-1:0] line_new;
  logic [2:0]            line_position [PAIR_LINES];

  always_comb begin
    for (int c = 0; c < CORNERS; c++) begin
      corner_buffered[c] = |s10_match[c];
      corner_position[c] = '0;
      for (int j = 0; j < PAIR_LINES; j++) begin
        corner_position[c] = corner_position[c] | (3'(j) & {3{match_of[c][j]}});
      end
    end
    for (int k = 0; k < PAIR_LINES; k++) begin
      line_new[k] = unique_mask[k] & !(|(unique_select[k] & corner_buffered));
      line_position[k] = '0;
      for (int c = k; c < CORNERS; c++) begin
        line_position[k] = line_position[k] | (corner_position[c] & {3{unique_select[k][c]}});
      end
    end
  end

  // MERGE DECISION
  logic pairs;
  logic opens;
  logic alone;

  assign pairs = pair_open & s10_valid & s10_view & s10_small;
  assign opens = s10_valid & !s10_view & s10_small;
  assign alone = s10_valid & !pairs & !opens;

  assign segment_write = advance & s10_valid & !pairs;
  assign segment_open = opens;
  assign segment_mask = s10_first;

  always_comb begin
    for (int c = 0; c < CORNERS; c++) begin
      segment_lines[LINE_BITS*c +: LINE_BITS] = s10_lines[c];
    end
    for (int k = 0; k < PAIR_LINES; k++) begin
      segment_unique_lines[LINE_BITS*k +: LINE_BITS] = unique_line[k];
    end
  end

  assign segment_unique_mask = unique_mask;
  assign segment_close = advance & pair_open;
  assign segment_close_mask = pairs ? line_new : '0;

  // SLOT NUMBERS
  // The eye-1 lines of a pair are added one slot late, from the entry registers, so the merge
  // stays off the pointer's path.
  logic [SLOT_BITS:0]   slot_count;
  logic                 slot_pending;
  logic [4:0]           pair_issue;
  logic [4:0]           base_issue;
  logic [4:0]           alone_issue;
  logic [SLOT_BITS-1:0] quad_base;
  logic [SLOT_BITS:0]   slot_sum;

  assign slot_pending = entry_valid & entry_second;
  assign pair_issue = pair_open ? entry_count : 5'd0;
  assign base_issue = pairs ? 5'd0 : pair_issue;
  assign alone_issue = alone ? s10_count : 5'd0;
  assign slots_issued = slot_count;

  always_comb begin
    quad_base = slot_count[SLOT_BITS-1:0] + SLOT_BITS'(base_issue);
    slot_sum = slot_count + (SLOT_BITS+1)'(pair_issue) + (SLOT_BITS+1)'(alone_issue);
    for (int k = 0; k < PAIR_LINES; k++) begin
      quad_base = quad_base + SLOT_BITS'(entry_new[k] & slot_pending);
      slot_sum = slot_sum + (SLOT_BITS+1)'(entry_new[k] & slot_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || slot_clear) begin
      slot_count <= '0;
    end else if (advance) begin
      slot_count <= slot_sum;
    end
  end

  // ENTRY LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_open <= 1'b0;
      entry_second <= 1'b0;
    end else if (advance) begin
      entry_valid <= s10_valid;
      entry_open <= opens;
      entry_second <= pairs;
    end
  end

  clock_gate u_gate_entry (
    .clk        (clk),
    .enable     (advance & s10_valid),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_view <= s10_view;
    for (int l = 0; l < QUAD_LANES; l++) begin
      entry_fields[l] <= s10_fields[l];
    end
    for (int c = 0; c < CORNERS; c++) begin
      entry_index[c] <= corner_index[c];
    end
    entry_base <= quad_base;
    entry_count <= s10_count;
    entry_pair_count <= entry_count[3:0];
    entry_new <= line_new;
    for (int k = 0; k < PAIR_LINES; k++) begin
      entry_position[k] <= line_position[k];
    end
  end

  // LANE ENTRY
  // The union index of an eye-1 corner is built per corner, so the new-line bits meet one small
  // count each instead of a shared count with a wide fan-out.
  logic [4:0]                 free_count;
  logic [3:0]                 index_of [CORNERS];
  logic [4:0]                 new_before [CORNERS];     // new lines ahead of the corner's line
  logic [3:0]                 issue_index [CORNERS];
  logic [LANE_FIELD_BITS-1:0] lane_word [QUAD_LANES];

  always_comb begin
    if (entry_open) begin
      free_count = pairs ? 5'd0 : entry_count;
    end else if (entry_second) begin
      free_count = 5'(entry_pair_count) + count_ones(entry_new);
    end else begin
      free_count = entry_count;
    end
  end

  always_comb begin
    for (int c = 0; c < CORNERS; c++) begin
      index_of[c] = entry_index[c];
      new_before[c] = count_ones(entry_new & 8'((9'd1 << index_of[c][2:0]) - 9'd1));
      if (!entry_second) begin
        issue_index[c] = index_of[c];
      end else if (entry_new[index_of[c][2:0]]) begin
        issue_index[c] = entry_pair_count + new_before[c][3:0];
      end else begin
        issue_index[c] = {1'b0, entry_position[index_of[c][2:0]]};
      end
    end
    for (int l = 0; l < QUAD_LANES; l++) begin
      lane_word[l] = {issue_index[4*l+3], issue_index[4*l+2], issue_index[4*l+1], issue_index[4*l], entry_fields[l]};
    end
  end

  assign entry_write = advance & entry_valid;

  always_comb begin
    entry_data[15:0] = {2'b00, entry_view, free_count, entry_base};
    for (int l = 0; l < QUAD_LANES; l++) begin
      entry_data[LANE_FIELD_BASE+LANE_FIELD_BITS*l +: LANE_FIELD_BITS] = lane_word[l];
    end
  end

  // HOLD
  // One segment must stay free for the next slot, whatever it issues.
  logic [2:0] segments_after;

  assign segments_after = {1'b0, segments_used} + {2'b00, segment_write};
  assign stall_next = segments_after > 3'd2 || !fifo_room || !ring_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  assign busy = s10_valid | entry_valid;

endmodule
