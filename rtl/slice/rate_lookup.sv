// Shading-rate map access (S2, S3) and the coarse rate of the quad's tile.
module rate_lookup
  import tfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall,

  // S1
  input  logic                 s1_valid,
  input  logic                 s1_load,
  input  logic                 s1_view,
  input  logic [TILE_BITS-1:0] s1_tile_x,
  input  logic [TILE_BITS-1:0] s1_tile_y,

  // LOAD WORD
  input  logic [1:0]           load_word_target,
  input  logic [6:0]           load_word_addr,
  input  logic [63:0]          load_word_data,

  // MAP COLLARS
  output logic                 map0_en,
  output logic                 map0_we,
  output logic [6:0]           map0_addr,
  output logic [63:0]          map0_wdata,
  input  logic [63:0]          map0_rdata,
  output logic                 map1_en,
  output logic                 map1_we,
  output logic [6:0]           map1_addr,
  output logic [63:0]          map1_wdata,
  input  logic [63:0]          map1_rdata,

  // STAGE VALIDS AND S4
  output logic                 s2_valid,
  output logic                 s3_valid,
  output logic                 s4_valid,
  output logic                 s4_view,
  output logic [1:0]           s4_rate_x,
  output logic [1:0]           s4_rate_y
);

  // MAP ADDRESS
  logic [6:0] tile_word;
  logic       access;
  logic [6:0] map_addr;

  assign tile_word = 7'(3 * s1_tile_y) + 7'(s1_tile_x[5:4]);
  assign access = !stall & (s1_valid | s1_load);
  assign map_addr = s1_load ? load_word_addr : tile_word;

  assign map0_en = access & (s1_load ? load_word_target == LOAD_MAP_EYE0 : !s1_view);
  assign map1_en = access & (s1_load ? load_word_target == LOAD_MAP_EYE1 : s1_view);
  assign map0_we = s1_load;
  assign map1_we = s1_load;
  assign map0_addr = map_addr;
  assign map1_addr = map_addr;
  assign map0_wdata = load_word_data;
  assign map1_wdata = load_word_data;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // S2
  logic       s2_view;
  logic [3:0] s2_nibble;
  logic       s2_clk;

  clock_gate u_gate_s2 (
    .clk        (clk),
    .enable     (!stall & s1_valid),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_view <= s1_view;
    s2_nibble <= s1_tile_x[3:0];
  end

  // S3
  logic       s3_view;
  logic [3:0] s3_nibble;
  logic       s3_clk;

  clock_gate u_gate_s3 (
    .clk        (clk),
    .enable     (!stall & s2_valid),
    .test_enable(scan_en),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_view <= s2_view;
    s3_nibble <= s2_nibble;
  end

  // CODE SELECT
  logic [3:0] code0;
  logic [3:0] code1;
  logic [3:0] read_code;

  assign code0 = map0_rdata[4*s3_nibble +: 4];
  assign code1 = map1_rdata[4*s3_nibble +: 4];
  assign read_code = s3_view ? code1 : code0;

  // S3 HOLD
  // The macro output changes with the next access even while the pipeline holds, so
  // the code of a stalled S3 quad is kept aside until it moves on.
  logic       held;
  logic [3:0] held_code;
  logic [3:0] code;
  logic       hold_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else if (!stall)
      held <= 1'b0;
    else if (s3_valid)
      held <= 1'b1;
  end

  clock_gate u_gate_hold (
    .clk        (clk),
    .enable     (stall & s3_valid & !held),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_code <= read_code;
  end

  assign code = held ? held_code : read_code;

  // S4
  logic s4_clk;

  clock_gate u_gate_s4 (
    .clk        (clk),
    .enable     (!stall & s3_valid),
    .test_enable(scan_en),
    .gated_clk  (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_view <= s3_view;
    s4_rate_x <= code[1] ? 2'd2 : code[1:0];
    s4_rate_y <= code[3] ? 2'd2 : code[3:2];
  end

endmodule
