// Quad port registers (S1) and the registered quad_ready.
module quad_input
  import tfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // PIPELINE CONTROL
  input  logic                       stall,
  input  logic                       stall_next,
  input  logic                       bist_hold,
  input  logic                       load_request,
  output logic                       load_taken,

  // QUAD PORT
  input  logic                       quad_valid,
  input  logic [QUAD_COORD_BITS-1:0] quad_coord,
  input  logic [TILE_BITS-1:0]       quad_tile_x,
  input  logic [TILE_BITS-1:0]       quad_tile_y,
  input  logic                       quad_view,
  input  logic [DESC_INDEX_BITS-1:0] quad_desc,
  output logic                       quad_ready,

  // S1
  output logic                       s1_valid,
  output logic                       s1_load,
  output logic [QUAD_COORD_BITS-1:0] s1_coord,
  output logic [TILE_BITS-1:0]       s1_tile_x,
  output logic [TILE_BITS-1:0]       s1_tile_y,
  output logic                       s1_view,
  output logic [DESC_INDEX_BITS-1:0] s1_desc
);

  // LOAD SLOT
  logic load_slot;      // quad_ready is low for a load in this cycle
  logic load_slot_next;

  assign load_taken = load_slot & !stall;
  assign load_slot_next = load_request & !load_taken;

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
      load_slot <= 1'b0;
    end else begin
      quad_ready <= !(stall_next | load_slot_next | bist_hold);
      load_slot <= load_slot_next;
    end
  end

  // S1 CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_load <= 1'b0;
    end else if (!stall) begin
      s1_valid <= quad_valid & quad_ready;
      s1_load <= load_slot;
    end
  end

  // S1 DATA
  logic s1_clk;

  clock_gate u_gate_s1 (
    .clk        (clk),
    .enable     (quad_valid & quad_ready),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_coord <= quad_coord;
    s1_tile_x <= quad_tile_x;
    s1_tile_y <= quad_tile_y;
    s1_view <= quad_view;
    s1_desc <= quad_desc;
  end

endmodule
