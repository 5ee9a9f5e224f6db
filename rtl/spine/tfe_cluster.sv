// Texture-address cluster: four address slices around the spine.
module tfe_cluster
  import tfe_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  pclk,
  input  logic                                  presetn,

  // QUAD INPUTS
  input  logic [SLICES-1:0]                     quad_valid,
  input  logic [SLICES*QUAD_COORD_BITS-1:0]     quad_coord,
  input  logic [SLICES*TILE_BITS-1:0]           quad_tile_x,
  input  logic [SLICES*TILE_BITS-1:0]           quad_tile_y,
  input  logic [SLICES-1:0]                     quad_view,
  input  logic [SLICES*DESC_INDEX_BITS-1:0]     quad_desc,
  output logic [SLICES-1:0]                     quad_ready,

  // L1 REQUESTS
  output logic [BANKS-1:0]                      l1_req_valid,
  output logic [BANKS*LINE_BITS-1:0]            l1_req_line,
  output logic [BANKS*SLICES-1:0]               l1_req_mask,
  output logic [BANKS*SLICES*SLOT_BITS-1:0]     l1_req_slot,
  input  logic [BANKS-1:0]                      l1_gnt,

  // FILTER LANE DATA
  output logic [SLICES-1:0]                     filt_valid,
  output logic [SLICES*LANE_DATA_BITS-1:0]      filt_data,
  input  logic [SLICES-1:0]                     filt_ready,

  // APB
  input  logic                                  apb_psel,
  input  logic                                  apb_penable,
  input  logic                                  apb_pwrite,
  input  logic [11:0]                           apb_paddr,
  input  logic [31:0]                           apb_pwdata,
  output logic [31:0]                           apb_prdata,
  output logic                                  apb_pready,
  output logic                                  apb_pslverr,

  // SCAN
  input  logic [CLUSTER_SCAN_CHAINS-1:0]        scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0]        scan_out,
  input  logic                                  scan_en,
  input  logic                                  test_mode
);

  localparam int SPINE_CHAINS = SPINE_CLK_CHAINS + SPINE_PCLK_CHAINS;

  logic                                  core_reset_n;
  logic                                  core_reset_early_n;
  logic                                  apb_reset_n;
  logic                                  core_reset_root_n;
  logic [SLICES-1:0]                     slice_reset_n;

  logic [SLICES*REQ_PORTS-1:0]           slice_req_valid;
  logic [SLICES*REQ_PORTS*LINE_BITS-1:0] slice_req_line;
  logic [SLICES*REQ_PORTS*SLOT_BITS-1:0] slice_req_slot;
  logic [SLICES*REQ_PORTS-1:0]           slice_req_credit;
  logic [SLICES-1:0]                     slice_lane_valid;
  logic [SLICES*LANE_DATA_BITS-1:0]      slice_lane_data;
  logic [SLICES-1:0]                     slice_lane_credit;
  logic [SLICES-1:0]                     slice_load_done;
  logic [SLICES-1:0]                     slice_bist_idle;
  logic [SLICES-1:0]                     slice_bist_done;
  logic [SLICES*MACROS_PER_SLICE-1:0]    slice_bist_fail;

  logic [SLICES-1:0]                     load_valid;
  logic [1:0]                            load_target;
  logic [6:0]                            load_addr;
  logic [1:0]                            load_beat;
  logic [63:0]                           load_data;
  logic [SLICES-1:0]                     bist_hold;
  logic [SLICES-1:0]                     bist_start;

  logic                                  crossbar_idle;
  logic                                  lane_output_idle;
  logic                                  loader_idle;
  logic                                  bist_quiet;

  logic                                  load_request;
  logic                                  load_ack;
  logic [SLICES-1:0]                     load_command_mask;
  logic [1:0]                            load_command_target;
  logic [6:0]                            load_command_address;
  logic [DESC_BITS-1:0]                  load_command_data;
  logic                                  bist_request;
  logic                                  bist_ack;
  logic                                  bist_run_done;
  logic [SLICES*MACROS_PER_SLICE-1:0]    bist_run_fail;
  logic                                  core_reset_flag;
  logic                                  core_reset_ack;

  // RESET SYNCHRONIZERS
  // The spine takes the fourth stage of the core synchronizer and the slices' reset tree the
  // second, so that even a pulse that no clock edge sees holds the spine in reset until the
  // slices' outputs are in their reset state, and both leave reset at the same edge.
  reset_sync #(
    .STAGES(4)
  ) u_reset_sync_core (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_early_n(core_reset_early_n),
    .rst_out_n  (core_reset_n)
  );

  reset_sync u_reset_sync_apb (
    .clk        (pclk),
    .rst_in_n   (presetn),
    .test_mode  (test_mode),
    .rst_early_n(),
    .rst_out_n  (apb_reset_n)
  );

  // SLICE RESET TREE
  // Two register levels carry the core reset out to the slices, the second placed at each slice.
  always_ff @(posedge clk) begin
    core_reset_root_n <= core_reset_early_n;
  end

  always_ff @(posedge clk) begin
    slice_reset_n <= {SLICES{core_reset_root_n}};
  end

  // SLICES
  tfe_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_reset_n[0]),
    .quad_valid (quad_valid[0]),
    .quad_coord (quad_coord[QUAD_COORD_BITS*0 +: QUAD_COORD_BITS]),
    .quad_tile_x(quad_tile_x[TILE_BITS*0 +: TILE_BITS]),
    .quad_tile_y(quad_tile_y[TILE_BITS*0 +: TILE_BITS]),
    .quad_view  (quad_view[0]),
    .quad_desc  (quad_desc[DESC_INDEX_BITS*0 +: DESC_INDEX_BITS]),
    .quad_ready (quad_ready[0]),
    .req_valid  (slice_req_valid[REQ_PORTS*0 +: REQ_PORTS]),
    .req_line   (slice_req_line[REQ_PORTS*LINE_BITS*0 +: REQ_PORTS*LINE_BITS]),
    .req_slot   (slice_req_slot[REQ_PORTS*SLOT_BITS*0 +: REQ_PORTS*SLOT_BITS]),
    .req_credit (slice_req_credit[REQ_PORTS*0 +: REQ_PORTS]),
    .lane_valid (slice_lane_valid[0]),
    .lane_data  (slice_lane_data[LANE_DATA_BITS*0 +: LANE_DATA_BITS]),
    .lane_credit(slice_lane_credit[0]),
    .load_valid (load_valid[0]),
    .load_target(load_target),
    .load_addr  (load_addr),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .load_done  (slice_load_done[0]),
    .bist_hold  (bist_hold[0]),
    .bist_start (bist_start[0]),
    .bist_idle  (slice_bist_idle[0]),
    .bist_done  (slice_bist_done[0]),
    .bist_fail  (slice_bist_fail[MACROS_PER_SLICE*0 +: MACROS_PER_SLICE]),
    .scan_in    (scan_in[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  tfe_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_reset_n[1]),
    .quad_valid (quad_valid[1]),
    .quad_coord (quad_coord[QUAD_COORD_BITS*1 +: QUAD_COORD_BITS]),
    .quad_tile_x(quad_tile_x[TILE_BITS*1 +: TILE_BITS]),
    .quad_tile_y(quad_tile_y[TILE_BITS*1 +: TILE_BITS]),
    .quad_view  (quad_view[1]),
    .quad_desc  (quad_desc[DESC_INDEX_BITS*1 +: DESC_INDEX_BITS]),
    .quad_ready (quad_ready[1]),
    .req_valid  (slice_req_valid[REQ_PORTS*1 +: REQ_PORTS]),
    .req_line   (slice_req_line[REQ_PORTS*LINE_BITS*1 +: REQ_PORTS*LINE_BITS]),
    .req_slot   (slice_req_slot[REQ_PORTS*SLOT_BITS*1 +: REQ_PORTS*SLOT_BITS]),
    .req_credit (slice_req_credit[REQ_PORTS*1 +: REQ_PORTS]),
    .lane_valid (slice_lane_valid[1]),
    .lane_data  (slice_lane_data[LANE_DATA_BITS*1 +: LANE_DATA_BITS]),
    .lane_credit(slice_lane_credit[1]),
    .load_valid (load_valid[1]),
    .load_target(load_target),
    .load_addr  (load_addr),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .load_done  (slice_load_done[1]),
    .bist_hold  (bist_hold[1]),
    .bist_start (bist_start[1]),
    .bist_idle  (slice_bist_idle[1]),
    .bist_done  (slice_bist_done[1]),
    .bist_fail  (slice_bist_fail[MACROS_PER_SLICE*1 +: MACROS_PER_SLICE]),
    .scan_in    (scan_in[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  tfe_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_reset_n[2]),
    .quad_valid (quad_valid[2]),
    .quad_coord (quad_coord[QUAD_COORD_BITS*2 +: QUAD_COORD_BITS]),
    .quad_tile_x(quad_tile_x[TILE_BITS*2 +: TILE_BITS]),
    .quad_tile_y(quad_tile_y[TILE_BITS*2 +: TILE_BITS]),
    .quad_view  (quad_view[2]),
    .quad_desc  (quad_desc[DESC_INDEX_BITS*2 +: DESC_INDEX_BITS]),
    .quad_ready (quad_ready[2]),
    .req_valid  (slice_req_valid[REQ_PORTS*2 +: REQ_PORTS]),
    .req_line   (slice_req_line[REQ_PORTS*LINE_BITS*2 +: REQ_PORTS*LINE_BITS]),
    .req_slot   (slice_req_slot[REQ_PORTS*SLOT_BITS*2 +: REQ_PORTS*SLOT_BITS]),
    .req_credit (slice_req_credit[REQ_PORTS*2 +: REQ_PORTS]),
    .lane_valid (slice_lane_valid[2]),
    .lane_data  (slice_lane_data[LANE_DATA_BITS*2 +: LANE_DATA_BITS]),
    .lane_credit(slice_lane_credit[2]),
    .load_valid (load_valid[2]),
    .load_target(load_target),
    .load_addr  (load_addr),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .load_done  (slice_load_done[2]),
    .bist_hold  (bist_hold[2]),
    .bist_start (bist_start[2]),
    .bist_idle  (slice_bist_idle[2]),
    .bist_done  (slice_bist_done[2]),
    .bist_fail  (slice_bist_fail[MACROS_PER_SLICE*2 +: MACROS_PER_SLICE]),
    .scan_in    (scan_in[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  tfe_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_reset_n[3]),
    .quad_valid (quad_valid[3]),
    .quad_coord (quad_coord[QUAD_COORD_BITS*3 +: QUAD_COORD_BITS]),
    .quad_tile_x(quad_tile_x[TILE_BITS*3 +: TILE_BITS]),
    .quad_tile_y(quad_tile_y[TILE_BITS*3 +: TILE_BITS]),
    .quad_view  (quad_view[3]),
    .quad_desc  (quad_desc[DESC_INDEX_BITS*3 +: DESC_INDEX_BITS]),
    .quad_ready (quad_ready[3]),
    .req_valid  (slice_req_valid[REQ_PORTS*3 +: REQ_PORTS]),
    .req_line   (slice_req_line[REQ_PORTS*LINE_BITS*3 +: REQ_PORTS*LINE_BITS]),
    .req_slot   (slice_req_slot[REQ_PORTS*SLOT_BITS*3 +: REQ_PORTS*SLOT_BITS]),
    .req_credit (slice_req_credit[REQ_PORTS*3 +: REQ_PORTS]),
    .lane_valid (slice_lane_valid[3]),
    .lane_data  (slice_lane_data[LANE_DATA_BITS*3 +: LANE_DATA_BITS]),
    .lane_credit(slice_lane_credit[3]),
    .load_valid (load_valid[3]),
    .load_target(load_target),
    .load_addr  (load_addr),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .load_done  (slice_load_done[3]),
    .bist_hold  (bist_hold[3]),
    .bist_start (bist_start[3]),
    .bist_idle  (slice_bist_idle[3]),
    .bist_done  (slice_bist_done[3]),
    .bist_fail  (slice_bist_fail[MACROS_PER_SLICE*3 +: MACROS_PER_SLICE]),
    .scan_in    (scan_in[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // SPINE SCAN CHAINS
  assign scan_out[CLUSTER_SCAN_CHAINS-1 -: SPINE_CHAINS] = '0;

  // L1 CROSSBAR
  l1_crossbar u_l1_crossbar (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .req_valid   (slice_req_valid),
    .req_line    (slice_req_line),
    .req_slot    (slice_req_slot),
    .req_credit  (slice_req_credit),
    .l1_req_valid(l1_req_valid),
    .l1_req_line (l1_req_line),
    .l1_req_mask (l1_req_mask),
    .l1_req_slot (l1_req_slot),
    .l1_gnt      (l1_gnt),
    .idle        (crossbar_idle)
  );

  // LANE OUTPUT
  lane_output u_lane_output (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .lane_valid (slice_lane_valid),
    .lane_data  (slice_lane_data),
    .lane_credit(slice_lane_credit),
    .filt_valid (filt_valid),
    .filt_data  (filt_data),
    .filt_ready (filt_ready),
    .idle       (lane_output_idle)
  );

  // APB REGISTERS
  apb_registers u_apb_registers (
    .pclk           (pclk),
    .presetn        (apb_reset_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .load_request   (load_request),
    .load_ack       (load_ack),
    .load_mask      (load_command_mask),
    .load_target    (load_command_target),
    .load_address   (load_command_address),
    .load_data      (load_command_data),
    .bist_request   (bist_request),
    .bist_ack       (bist_ack),
    .bist_run_done  (bist_run_done),
    .bist_run_fail  (bist_run_fail),
    .core_reset_flag(core_reset_flag),
    .core_reset_ack (core_reset_ack)
  );

  // CORE RESET FLAG
  reset_flag u_reset_flag (
    .clk     (clk),
    .rst_n   (core_reset_n),
    .flag_ack(core_reset_ack),
    .flag    (core_reset_flag)
  );

  // MAP LOADER
  map_loader u_map_loader (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .command_request(load_request),
    .command_ack    (load_ack),
    .command_mask   (load_command_mask),
    .command_target (load_command_target),
    .command_address(load_command_address),
    .command_data   (load_command_data),
    .bist_quiet     (bist_quiet),
    .idle           (loader_idle),
    .load_valid     (load_valid),
    .load_target    (load_target),
    .load_addr      (load_addr),
    .load_beat      (load_beat),
    .load_data      (load_data),
    .load_done      (slice_load_done)
  );

  // BIST SCHEDULER
  bist_scheduler u_bist_scheduler (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .start_request   (bist_request),
    .start_ack       (bist_ack),
    .run_done        (bist_run_done),
    .run_fail        (bist_run_fail),
    .loader_idle     (loader_idle),
    .quiet           (bist_quiet),
    .crossbar_idle   (crossbar_idle),
    .lane_output_idle(lane_output_idle),
    .bist_hold       (bist_hold),
    .bist_start      (bist_start),
    .bist_idle       (slice_bist_idle),
    .bist_done       (slice_bist_done),
    .bist_fail       (slice_bist_fail)
  );

endmodule
