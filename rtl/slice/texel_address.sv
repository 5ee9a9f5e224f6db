// Bilinear footprint and texel-line addresses of each lane (S7 to S9).
module texel_address
  import tfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              stall,

  // S6
  input  logic                              s6_valid,
  input  logic                              s6_view,
  input  logic [3:0]                        s6_width_log2,
  input  logic [3:0]                        s6_height_log2,
  input  logic [3:0]                        s6_level_width_log2,
  input  logic [3:0]                        s6_level_height_log2,
  input  logic [LINE_BITS-1:0]              s6_base_line,
  input  logic [8*15-1:0]                   s6_coord_fraction,

  // S9
  output logic                              s9_valid,
  output logic                              s9_view,
  output logic [4*QUAD_LANES*LINE_BITS-1:0] s9_lines,
  output logic [12*QUAD_LANES-1:0]          s9_lane_fields
);

  localparam int COORDS = 2 * QUAD_LANES;

  // STAGE VALIDS
  logic s7_valid;
  logic s8_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else if (!stall) begin
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
    end
  end

  // S7 TEXEL COORDINATES
  // The window holds the texel bits of u * 2^level followed by four fraction bits.
  // Taking 0.5 texel off only flips bit 3 and borrows from the texel bits, so the
  // two texels of the footprint are the window less 1 and the window itself when
  // bit 3 is clear, and the window and the window plus 1 when it is set.
  logic [COORDS-1:0][8:0] texel_low_line;
  logic [COORDS-1:0][8:0] texel_high_line;
  logic [COORDS-1:0][1:0] texel_in_line;
  logic [COORDS-1:0][3:0] fraction;

  for (genvar k = 0; k < COORDS; k++) begin : g_coord
    logic [3:0]  level;
    logic [14:0] window;
    logic [10:0] level_mask;
    logic [10:0] texel_low;
    logic [10:0] texel_high;

    assign level = k % 2 == 0 ? s6_level_width_log2 : s6_level_height_log2;
    assign window = s6_coord_fraction[15*k +: 15] >> (4'd11 - level);
    assign level_mask = ~(11'h7ff << level);
    assign texel_low = (window[14:4] - 11'(!window[3])) & level_mask;
    assign texel_high = (window[14:4] + 11'(window[3])) & level_mask;

    assign texel_low_line[k] = texel_low[10:2];
    assign texel_high_line[k] = texel_high[10:2];
    assign texel_in_line[k] = texel_low[1:0];
    assign fraction[k] = {!window[3], window[2:0]};
  end

  // S7 LEVEL BASE OFFSET
  // Level L starts after lines 2^(w+h-4-2k) for k < L, one bit each, from bit
  // w+h-4 down to bit wl+hl-2, which is never below 2.
  logic [4:0]  top_level_bit;
  logic [4:0]  bottom_level_bit;
  logic [18:0] level_offset;

  assign top_level_bit = 5'(s6_width_log2) + 5'(s6_height_log2) - 5'd4;
  assign bottom_level_bit = 5'(s6_level_width_log2) + 5'(s6_level_height_log2) - 5'd2;

  assign level_offset[1:0] = 2'b00;

  for (genvar p = 2; p < 19; p++) begin : g_level_bit
    assign level_offset[p] = (5'(p) <= top_level_bit) & (5'(p) >= bottom_level_bit)
                             & (top_level_bit[0] == 1'(p % 2));
  end

  logic                    s7_view;
  logic [3:0]              s7_level_width_log2;
  logic [LINE_BITS-1:0]    s7_base_line;
  logic [18:0]             s7_level_offset;
  logic [COORDS-1:0][8:0]  s7_texel_low_line;
  logic [COORDS-1:0][8:0]  s7_texel_high_line;
  logic [COORDS-1:0][1:0]  s7_texel_in_line;
  logic [COORDS-1:0][3:0]  s7_fraction;
  logic                    s7_clk;

  clock_gate u_gate_s7 (
    .clk        (clk),
    .enable     (!stall & s6_valid),
    .test_enable(scan_en),
    .gated_clk  (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_view <= s6_view;
    s7_level_width_log2 <= s6_level_width_log2;
    s7_base_line <= s6_base_line;
    s7_level_offset <= level_offset;
    s7_texel_low_line <= texel_low_line;
    s7_texel_high_line <= texel_high_line;
    s7_texel_in_line <= texel_in_line;
    s7_fraction <= fraction;
  end

  // S8 LEVEL BASE
  // Offsets within a level stay below 2^19, so above bit 19 a line is the level
  // base or the level base plus one. Both are kept, and each corner picks one by
  // its own carry, which keeps the 16 corner adders 19 bits long.
  logic [18:0] level_base_low;
  logic        level_carry;
  logic [14:0] base_high;
  logic [14:0] base_high_next;
  logic [14:0] base_high_after_next;
  logic [14:0] level_base_high;
  logic [14:0] level_base_high_next;

  assign {level_carry, level_base_low} = {1'b0, s7_base_line[18:0]} + {1'b0, s7_level_offset};
  assign base_high = s7_base_line[33:19];
  assign base_high_next = base_high + 15'd1;
  assign base_high_after_next = base_high + 15'd2;
  assign level_base_high = level_carry ? base_high_next : base_high;
  assign level_base_high_next = level_carry ? base_high_after_next : base_high_next;

  // S8 ROWS AND COLUMNS
  // Rows of lines start at multiples of 2^(wl-2), past every column, so a corner's
  // offset in its level is row | column.
  logic [QUAD_LANES-1:0][1:0][17:0] row;
  logic [QUAD_LANES-1:0][1:0][8:0]  column;
  logic [QUAD_LANES-1:0][11:0]      lane_field;

  for (genvar l = 0; l < QUAD_LANES; l++) begin : g_lane
    assign row[l][0] = 18'(s7_texel_low_line[2*l + 1]) << (s7_level_width_log2 - 4'd2);
    assign row[l][1] = 18'(s7_texel_high_line[2*l + 1]) << (s7_level_width_log2 - 4'd2);
    assign column[l][0] = s7_texel_low_line[2*l];
    assign column[l][1] = s7_texel_high_line[2*l];
    assign lane_field[l] = {s7_fraction[2*l + 1], s7_fraction[2*l], s7_texel_in_line[2*l + 1], s7_texel_in_line[2*l]};
  end

  logic                             s8_view;
  logic [18:0]                      s8_level_base_low;
  logic [14:0]                      s8_level_base_high;
  logic [14:0]                      s8_level_base_high_next;
  logic [QUAD_LANES-1:0][1:0][17:0] s8_row;
  logic [QUAD_LANES-1:0][1:0][8:0]  s8_column;
  logic [QUAD_LANES-1:0][11:0]      s8_lane_field;
  logic                             s8_clk;

  clock_gate u_gate_s8 (
    .clk        (clk),
    .enable     (!stall & s7_valid),
    .test_enable(scan_en),
    .gated_clk  (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_view <= s7_view;
    s8_level_base_low <= level_base_low;
    s8_level_base_high <= level_base_high;
    s8_level_base_high_next <= level_base_high_next;
    s8_row <= row;
    s8_column <= column;
    s8_lane_field <= lane_field;
  end

  // S9 LINE ADDRESSES
  // Corner c of a lane takes row c/2 and column c%2 (TL, TR, BL, BR).
  logic [QUAD_LANES-1:0][3:0][LINE_BITS-1:0] line;

  for (genvar l = 0; l < QUAD_LANES; l++) begin : g_lane_line
    for (genvar c = 0; c < 4; c++) begin : g_corner
      logic [18:0] low;
      logic        carry;

      assign {carry, low} = {1'b0, s8_level_base_low} + {2'b0, s8_row[l][c / 2] | 18'(s8_column[l][c % 2])};
      assign line[l][c] = {carry ? s8_level_base_high_next : s8_level_base_high, low};
    end
  end

  logic s9_clk;

  clock_gate u_gate_s9 (
    .clk        (clk),
    .enable     (!stall & s8_valid),
    .test_enable(scan_en),
    .gated_clk  (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_view <= s8_view;
    s9_lines <= line;
    s9_lane_fields <= s8_lane_field;
  end

endmodule
