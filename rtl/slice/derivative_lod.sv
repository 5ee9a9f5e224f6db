// Fixed-point coordinates, rate-scaled derivatives and the level of detail (S2 to S6).
module derivative_lod
  import tfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       stall,

  // S1 TO S4
  input  logic                       s1_valid,
  input  logic [QUAD_COORD_BITS-1:0] s1_coord,
  input  logic                       s2_valid,
  input  logic                       s3_valid,
  input  logic                       s4_valid,
  input  logic                       s4_view,
  input  logic [1:0]                 s4_rate_x,
  input  logic [1:0]                 s4_rate_y,
  input  logic [LINE_BITS-1:0]       s4_base_line,
  input  logic [3:0]                 s4_width_log2,
  input  logic [3:0]                 s4_height_log2,
  input  logic [3:0]                 s4_min_lod,
  input  logic [3:0]                 s4_max_lod,

  // S6
  output logic                       s6_valid,
  output logic                       s6_view,
  output logic [3:0]                 s6_width_log2,
  output logic [3:0]                 s6_height_log2,
  output logic [3:0]                 s6_level_width_log2,
  output logic [3:0]                 s6_level_height_log2,
  output logic [LINE_BITS-1:0]       s6_base_line,
  output logic [8*15-1:0]            s6_coord_fraction    // fixed-point bits [15:1]
);

  // Coordinate k is u (k even) or v (k odd) of lane k/2, as packed in s1_coord.
  localparam int COORDS = 2 * QUAD_LANES;

  // STAGE VALIDS
  logic s5_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else if (!stall) begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // S2 FIXED POINT
  logic [COORDS-1:0][31:0] fixed;

  for (genvar k = 0; k < COORDS; k++) begin : g_fixed
    fp32_to_fixed u_fixed (
      .value(s1_coord[32*k +: 32]),
      .fixed(fixed[k])
    );
  end

  // Lane 3 is used only for its own footprint.
  logic [5:0][31:0] s2_fixed;
  logic [1:0][14:0] s2_lane3_fraction;
  logic             s2_clk;

  clock_gate u_gate_s2 (
    .clk        (clk),
    .enable     (!stall & s1_valid),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_fixed <= fixed[5:0];
    s2_lane3_fraction[0] <= fixed[6][15:1];
    s2_lane3_fraction[1] <= fixed[7][15:1];
  end

  // S3 DIFFERENCES
  // Difference j is dux, dvx, duy, dvy: lane 1 or 2 against lane 0.
  logic [3:0][32:0]        difference;
  logic [COORDS-1:0][14:0] coord_fraction;

  for (genvar j = 0; j < 4; j++) begin : g_difference
    assign difference[j] = {s2_fixed[j + 2][31], s2_fixed[j + 2]} - {s2_fixed[j % 2][31], s2_fixed[j % 2]};
  end

  for (genvar k = 0; k < 6; k++) begin : g_fraction
    assign coord_fraction[k] = s2_fixed[k][15:1];
  end

  assign coord_fraction[7:6] = s2_lane3_fraction;

  logic [3:0][32:0]        s3_difference;
  logic [COORDS-1:0][14:0] s3_coord_fraction;
  logic                    s3_clk;

  clock_gate u_gate_s3 (
    .clk        (clk),
    .enable     (!stall & s2_valid),
    .test_enable(scan_en),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_difference <= difference;
    s3_coord_fraction <= coord_fraction;
  end

  // S4 DERIVATIVE MAGNITUDES
  // The highest set bit of |d| is found without negating d. For a negative d it is
  // the top bit of ~d = |d| - 1, one short only when d = -2^k. Either way it is the
  // highest bit that differs from the bit above it, so the sign needs no fanout.
  logic [3:0][4:0] top_bit;
  logic [3:0]      one_more;
  logic [3:0]      nonzero;

  for (genvar j = 0; j < 4; j++) begin : g_magnitude
    logic        negative;
    logic [31:0] change;
    logic        found;
    logic        ones_then_zeros;

    assign negative = s3_difference[j][32];
    assign change = s3_difference[j][31:0] ^ s3_difference[j][32:1];

    leading_one u_leading_one (
      .value(change),
      .index(top_bit[j]),
      .found(found)
    );

    assign ones_then_zeros = (s3_difference[j][30:0] & ~s3_difference[j][31:1]) == '0;
    assign one_more[j] = negative & found & ones_then_zeros;
    assign nonzero[j] = found | negative;
  end

  logic [3:0][4:0]         s4_top_bit;
  logic [3:0]              s4_one_more;
  logic [3:0]              s4_nonzero;
  logic [COORDS-1:0][14:0] s4_coord_fraction;
  logic                    s4_clk;

  clock_gate u_gate_s4 (
    .clk        (clk),
    .enable     (!stall & s3_valid),
    .test_enable(scan_en),
    .gated_clk  (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_top_bit <= top_bit;
    s4_one_more <= one_more;
    s4_nonzero <= nonzero;
    s4_coord_fraction <= s3_coord_fraction;
  end

  // S5 TEXTURE SIZE
  logic [3:0] width_log2;
  logic [3:0] height_log2;
  logic [3:0] smaller_log2;
  logic [3:0] lod_limit;

  assign width_log2 = s4_width_log2 < 4'd2 ? 4'd2 : s4_width_log2 > 4'd11 ? 4'd11 : s4_width_log2;
  assign height_log2 = s4_height_log2 < 4'd2 ? 4'd2 : s4_height_log2 > 4'd11 ? 4'd11 : s4_height_log2;
  assign smaller_log2 = width_log2 < height_log2 ? width_log2 : height_log2;
  assign lod_limit = s4_max_lod < smaller_log2 - 4'd2 ? s4_max_lod : smaller_log2 - 4'd2;

  // S5 RATE SCALING
  // Shifting |d| right by the rate lowers its top bit by the rate, or clears it.
  // The top bit of (mux | muy) is the larger of the two, and the same for v.
  // Candidates carry a bias of 16 so that they stay unsigned. An axis with no
  // derivative gives 0, which loses to the biased min_lod.
  logic [3:0][4:0] scaled_top_bit;
  logic [3:0]      scaled_nonzero;
  logic [1:0][5:0] candidate;

  for (genvar j = 0; j < 4; j++) begin : g_scale
    logic [5:0] scaled;

    assign scaled = 6'(s4_top_bit[j]) + 6'(s4_one_more[j]) - 6'(j < 2 ? s4_rate_x : s4_rate_y);
    assign scaled_top_bit[j] = scaled[4:0];
    assign scaled_nonzero[j] = s4_nonzero[j] & !scaled[5];
  end

  for (genvar a = 0; a < 2; a++) begin : g_axis
    logic [4:0] larger;

    assign larger = !scaled_nonzero[a + 2] || (scaled_nonzero[a] && scaled_top_bit[a] >= scaled_top_bit[a + 2])
                    ? scaled_top_bit[a] : scaled_top_bit[a + 2];
    assign candidate[a] = scaled_nonzero[a] | scaled_nonzero[a + 2]
                          ? 6'(larger) + 6'(a == 0 ? width_log2 : height_log2) : 6'd0;
  end

  logic                    s5_view;
  logic [1:0][5:0]         s5_candidate;
  logic [3:0]              s5_width_log2;
  logic [3:0]              s5_height_log2;
  logic [3:0]              s5_min_lod;
  logic [3:0]              s5_lod_limit;
  logic [LINE_BITS-1:0]    s5_base_line;
  logic [COORDS-1:0][14:0] s5_coord_fraction;
  logic                    s5_clk;

  clock_gate u_gate_s5 (
    .clk        (clk),
    .enable     (!stall & s4_valid),
    .test_enable(scan_en),
    .gated_clk  (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_view <= s4_view;
    s5_candidate <= candidate;
    s5_width_log2 <= width_log2;
    s5_height_log2 <= height_log2;
    s5_min_lod <= s4_min_lod;
    s5_lod_limit <= lod_limit;
    s5_base_line <= s4_base_line;
    s5_coord_fraction <= s4_coord_fraction;
  end

  // S6 LEVEL OF DETAIL
  // lod = min(max(u, v, min_lod), limit) is picked by comparing all pairs at once, and
  // the level sizes w - lod and h - lod are formed for every choice alongside.
  logic [5:0] floor_lod;
  logic [5:0] ceiling_lod;
  logic       u_over_v;
  logic       u_over_floor;
  logic       v_over_floor;
  logic       u_over_ceiling;
  logic       v_over_ceiling;
  logic       floor_over_ceiling;
  logic       pick_u;
  logic       pick_v;
  logic       pick_floor;
  logic       capped;
  logic [3:0] choice;      // u, v, min_lod, limit

  assign floor_lod = {2'b01, s5_min_lod};
  assign ceiling_lod = {2'b01, s5_lod_limit};

  assign u_over_v = s5_candidate[0] >= s5_candidate[1];
  assign u_over_floor = s5_candidate[0] >= floor_lod;
  assign v_over_floor = s5_candidate[1] >= floor_lod;
  assign u_over_ceiling = s5_candidate[0] >= ceiling_lod;
  assign v_over_ceiling = s5_candidate[1] >= ceiling_lod;
  assign floor_over_ceiling = floor_lod >= ceiling_lod;

  assign pick_u = u_over_v & u_over_floor;
  assign pick_v = !u_over_v & v_over_floor;
  assign pick_floor = !pick_u & !pick_v;
  assign capped = (pick_u & u_over_ceiling) | (pick_v & v_over_ceiling) | (pick_floor & floor_over_ceiling);
  assign choice = {capped, pick_floor & !capped, pick_v & !capped, pick_u & !capped};

  logic [1:0][3:0] level_log2;

  for (genvar a = 0; a < 2; a++) begin : g_level
    logic [3:0]      size_log2;
    logic [3:0][3:0] option;

    assign size_log2 = a == 0 ? s5_width_log2 : s5_height_log2;
    assign option[0] = 4'(6'(size_log2) + 6'd16 - s5_candidate[0]);
    assign option[1] = 4'(6'(size_log2) + 6'd16 - s5_candidate[1]);
    assign option[2] = size_log2 - s5_min_lod;
    assign option[3] = size_log2 - s5_lod_limit;
    assign level_log2[a] = ({4{choice[0]}} & option[0]) | ({4{choice[1]}} & option[1])
                           | ({4{choice[2]}} & option[2]) | ({4{choice[3]}} & option[3]);
  end

  logic s6_clk;

  clock_gate u_gate_s6 (
    .clk        (clk),
    .enable     (!stall & s5_valid),
    .test_enable(scan_en),
    .gated_clk  (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_view <= s5_view;
    s6_width_log2 <= s5_width_log2;
    s6_height_log2 <= s5_height_log2;
    s6_level_width_log2 <= level_log2[0];
    s6_level_height_log2 <= level_log2[1];
    s6_base_line <= s5_base_line;
    s6_coord_fraction <= s5_coord_fraction;
  end

endmodule
