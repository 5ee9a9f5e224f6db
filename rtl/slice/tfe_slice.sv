// Texture-address slice: quad input to line requests and lane data, with its SRAMs and BIST.
module tfe_slice
  import tfe_pkg::*;
#(
  parameter int LANES = 4   // lanes per quad; only 4 is implemented
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // QUAD INPUT
  input  logic                           quad_valid,
  input  logic [QUAD_COORD_BITS-1:0]     quad_coord,
  input  logic [TILE_BITS-1:0]           quad_tile_x,
  input  logic [TILE_BITS-1:0]           quad_tile_y,
  input  logic                           quad_view,
  input  logic [DESC_INDEX_BITS-1:0]     quad_desc,
  output logic                           quad_ready,

  // LINE REQUESTS
  output logic [REQ_PORTS-1:0]           req_valid,
  output logic [REQ_PORTS*LINE_BITS-1:0] req_line,
  output logic [REQ_PORTS*SLOT_BITS-1:0] req_slot,
  input  logic [REQ_PORTS-1:0]           req_credit,

  // LANE DATA
  output logic                           lane_valid,
  output logic [LANE_DATA_BITS-1:0]      lane_data,
  input  logic                           lane_credit,

  // LOADS
  input  logic                           load_valid,
  input  logic [1:0]                     load_target,
  input  logic [6:0]                     load_addr,
  input  logic [1:0]                     load_beat,
  input  logic [63:0]                    load_data,
  output logic                           load_done,

  // BIST
  input  logic                           bist_hold,
  input  logic                           bist_start,
  output logic                           bist_idle,
  output logic                           bist_done,
  output logic [MACROS_PER_SLICE-1:0]    bist_fail,

  // SCAN
  input  logic [SLICE_SCAN_CHAINS-1:0]   scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]   scan_out,
  input  logic                           scan_en,
  input  logic                           test_mode
);

  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // PIPELINE HOLD
  logic stall;
  logic stall_next;
  logic advance;

  assign advance = !stall;

  // BIST PORT REGISTERS
  logic                        bist_hold_pin;
  logic                        bist_start_pin;
  logic                        bist_run;
  logic                        controller_done;
  logic [MACROS_PER_SLICE-1:0] controller_fail;
  logic                        slice_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold_pin <= 1'b0;
      bist_start_pin <= 1'b0;
      bist_idle <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_hold_pin <= bist_hold;
      bist_start_pin <= bist_start;
      bist_idle <= slice_idle;
      bist_done <= controller_done;
      bist_fail <= controller_fail;
    end
  end

  // S1
  logic                       load_request;
  logic                       load_taken;
  logic                       s1_valid;
  logic                       s1_load;
  logic [QUAD_COORD_BITS-1:0] s1_coord;
  logic [TILE_BITS-1:0]       s1_tile_x;
  logic [TILE_BITS-1:0]       s1_tile_y;
  logic                       s1_view;
  logic [DESC_INDEX_BITS-1:0] s1_desc;

  quad_input u_quad_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stall       (stall),
    .stall_next  (stall_next),
    .bist_hold   (bist_hold_pin),
    .load_request(load_request),
    .load_taken  (load_taken),
    .quad_valid  (quad_valid),
    .quad_coord  (quad_coord),
    .quad_tile_x (quad_tile_x),
    .quad_tile_y (quad_tile_y),
    .quad_view   (quad_view),
    .quad_desc   (quad_desc),
    .quad_ready  (quad_ready),
    .s1_valid    (s1_valid),
    .s1_load     (s1_load),
    .s1_coord    (s1_coord),
    .s1_tile_x   (s1_tile_x),
    .s1_tile_y   (s1_tile_y),
    .s1_view     (s1_view),
    .s1_desc     (s1_desc)
  );

  // S2 TO S4
  logic [1:0]            load_word_target;
  logic [6:0]            load_word_addr;
  logic [63:0]           load_word_data;
  logic                  map0_en;
  logic                  map0_we;
  logic [6:0]            map0_addr;
  logic [63:0]           map0_wdata;
  logic [63:0]           map0_rdata;
  logic                  map1_en;
  logic                  map1_we;
  logic [6:0]            map1_addr;
  logic [63:0]           map1_wdata;
  logic [63:0]           map1_rdata;
  logic                  desc_en;
  logic                  desc_we;
  logic [5:0]            desc_addr;
  logic [DESC_BITS-1:0]  desc_wdata;
  logic [DESC_BITS-1:0]  desc_rdata;
  logic                  s2_valid;
  logic                  s3_valid;
  logic                  s4_valid;
  logic                  s4_view;
  logic [1:0]            s4_rate_x;
  logic [1:0]            s4_rate_y;
  logic [LINE_BITS-1:0]  s4_base_line;
  logic [3:0]            s4_width_log2;
  logic [3:0]            s4_height_log2;
  logic [3:0]            s4_min_lod;
  logic [3:0]            s4_max_lod;

  rate_lookup u_rate_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .s1_valid        (s1_valid),
    .s1_load         (s1_load),
    .s1_view         (s1_view),
    .s1_tile_x       (s1_tile_x),
    .s1_tile_y       (s1_tile_y),
    .load_word_target(load_word_target),
    .load_word_addr  (load_word_addr),
    .load_word_data  (load_word_data),
    .map0_en         (map0_en),
    .map0_we         (map0_we),
    .map0_addr       (map0_addr),
    .map0_wdata      (map0_wdata),
    .map0_rdata      (map0_rdata),
    .map1_en         (map1_en),
    .map1_we         (map1_we),
    .map1_addr       (map1_addr),
    .map1_wdata      (map1_wdata),
    .map1_rdata      (map1_rdata),
    .s2_valid        (s2_valid),
    .s3_valid        (s3_valid),
    .s4_valid        (s4_valid),
    .s4_view         (s4_view),
    .s4_rate_x       (s4_rate_x),
    .s4_rate_y       (s4_rate_y)
  );

  descriptor_read u_descriptor_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .load_valid      (load_valid),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_beat       (load_beat),
    .load_data       (load_data),
    .load_done       (load_done),
    .load_request    (load_request),
    .load_taken      (load_taken),
    .load_word_target(load_word_target),
    .load_word_addr  (load_word_addr),
    .load_word_data  (load_word_data),
    .s1_valid        (s1_valid),
    .s1_load         (s1_load),
    .s1_desc         (s1_desc),
    .s3_valid        (s3_valid),
    .desc_en         (desc_en),
    .desc_we         (desc_we),
    .desc_addr       (desc_addr),
    .desc_wdata      (desc_wdata),
    .desc_rdata      (desc_rdata),
    .s4_base_line    (s4_base_line),
    .s4_width_log2   (s4_width_log2),
    .s4_height_log2  (s4_height_log2),
    .s4_min_lod      (s4_min_lod),
    .s4_max_lod      (s4_max_lod)
  );

  // S4 TO S6
  logic                 s6_valid;
  logic                 s6_view;
  logic [3:0]           s6_width_log2;
  logic [3:0]           s6_height_log2;
  logic [3:0]           s6_level_width_log2;
  logic [3:0]           s6_level_height_log2;
  logic [LINE_BITS-1:0] s6_base_line;
  logic [8*15-1:0]      s6_coord_fraction;

  derivative_lod u_derivative_lod (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .stall               (stall),
    .s1_valid            (s1_valid),
    .s1_coord            (s1_coord),
    .s2_valid            (s2_valid),
    .s3_valid            (s3_valid),
    .s4_valid            (s4_valid),
    .s4_view             (s4_view),
    .s4_rate_x           (s4_rate_x),
    .s4_rate_y           (s4_rate_y),
    .s4_base_line        (s4_base_line),
    .s4_width_log2       (s4_width_log2),
    .s4_height_log2      (s4_height_log2),
    .s4_min_lod          (s4_min_lod),
    .s4_max_lod          (s4_max_lod),
    .s6_valid            (s6_valid),
    .s6_view             (s6_view),
    .s6_width_log2       (s6_width_log2),
    .s6_height_log2      (s6_height_log2),
    .s6_level_width_log2 (s6_level_width_log2),
    .s6_level_height_log2(s6_level_height_log2),
    .s6_base_line        (s6_base_line),
    .s6_coord_fraction   (s6_coord_fraction)
  );

  // S7 TO S9
  logic                              s9_valid;
  logic                              s9_view;
  logic [4*QUAD_LANES*LINE_BITS-1:0] s9_lines;
  logic [12*QUAD_LANES-1:0]          s9_lane_fields;

  texel_address u_texel_address (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .stall               (stall),
    .s6_valid            (s6_valid),
    .s6_view             (s6_view),
    .s6_width_log2       (s6_width_log2),
    .s6_height_log2      (s6_height_log2),
    .s6_level_width_log2 (s6_level_width_log2),
    .s6_level_height_log2(s6_level_height_log2),
    .s6_base_line        (s6_base_line),
    .s6_coord_fraction   (s6_coord_fraction),
    .s9_valid            (s9_valid),
    .s9_view             (s9_view),
    .s9_lines            (s9_lines),
    .s9_lane_fields      (s9_lane_fields)
  );

  // S10 AND S11
  logic                              segment_write;
  logic                              segment_open;
  logic [4*QUAD_LANES*LINE_BITS-1:0] segment_lines;
  logic [4*QUAD_LANES-1:0]           segment_mask;
  logic [8*LINE_BITS-1:0]            segment_unique_lines;
  logic [7:0]                        segment_unique_mask;
  logic                              segment_close;
  logic [7:0]                        segment_close_mask;
  logic [1:0]                        segments_used;
  logic                              entry_write;
  logic [LANE_DATA_BITS-1:0]         entry_data;
  logic [SLOT_BITS:0]                slots_issued;
  logic                              fifo_room;
  logic                              ring_room;
  logic                              merge_busy;

  // The ring and the FIFO start again from slot 0 and word 0 after a BIST run.
  line_merge u_line_merge (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .s9_valid            (s9_valid),
    .s9_view             (s9_view),
    .s9_lines            (s9_lines),
    .s9_lane_fields      (s9_lane_fields),
    .stall               (stall),
    .stall_next          (stall_next),
    .segment_write       (segment_write),
    .segment_open        (segment_open),
    .segment_lines       (segment_lines),
    .segment_mask        (segment_mask),
    .segment_unique_lines(segment_unique_lines),
    .segment_unique_mask (segment_unique_mask),
    .segment_close       (segment_close),
    .segment_close_mask  (segment_close_mask),
    .segments_used       (segments_used),
    .entry_write         (entry_write),
    .entry_data          (entry_data),
    .slots_issued        (slots_issued),
    .fifo_room           (fifo_room),
    .ring_room           (ring_room),
    .slot_clear          (bist_run),
    .busy                (merge_busy)
  );

  // S12
  logic                      queue_busy;
  logic                      fifo_busy;
  logic                      fifo_write;
  logic [6:0]                fifo_write_addr;
  logic [LANE_DATA_BITS-1:0] fifo_write_data;
  logic                      fifo_read;
  logic [6:0]                fifo_read_addr;
  logic [LANE_DATA_BITS-1:0] fifo_read_data;

  request_queue u_request_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .segment_write       (segment_write),
    .segment_open        (segment_open),
    .segment_lines       (segment_lines),
    .segment_mask        (segment_mask),
    .segment_unique_lines(segment_unique_lines),
    .segment_unique_mask (segment_unique_mask),
    .segment_close       (segment_close),
    .segment_close_mask  (segment_close_mask),
    .segments_used       (segments_used),
    .req_valid           (req_valid),
    .req_line            (req_line),
    .req_slot            (req_slot),
    .req_credit          (req_credit),
    .slot_clear          (bist_run),
    .busy                (queue_busy)
  );

  latency_fifo u_latency_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .entry_write    (entry_write),
    .entry_data     (entry_data),
    .slots_issued   (slots_issued),
    .fifo_room      (fifo_room),
    .ring_room      (ring_room),
    .fifo_write     (fifo_write),
    .fifo_write_addr(fifo_write_addr),
    .fifo_write_data(fifo_write_data),
    .fifo_read      (fifo_read),
    .fifo_read_addr (fifo_read_addr),
    .fifo_read_data (fifo_read_data),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_credit    (lane_credit),
    .slot_clear     (bist_run),
    .busy           (fifo_busy)
  );

  // BIST CONTROLLER
  logic                        bist_en;
  logic                        bist_we;
  logic [$clog2(MAP_WORDS)-1:0] bist_addr;
  logic                        bist_data_ones;
  logic                        bist_check;
  logic                        bist_expect_ones;
  logic                        bist_clear;
  logic [MACROS_PER_SLICE-1:0] collar_fail;

  bist_controller u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bist_start      (bist_start_pin),
    .bist_run        (bist_run),
    .bist_done       (controller_done),
    .bist_fail       (controller_fail),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data_ones  (bist_data_ones),
    .bist_check      (bist_check),
    .bist_expect_ones(bist_expect_ones),
    .bist_clear      (bist_clear),
    .collar_fail     (collar_fail)
  );

  // COLLARS
  sram_collar #(.KIND(0), .ADDR_BITS(7), .DATA_BITS(64)) u_collar_map0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .func_en         (map0_en),
    .func_we         (map0_we),
    .func_addr       (map0_addr),
    .func_wdata      (map0_wdata),
    .func_ren        (1'b0),
    .func_raddr      (7'd0),
    .func_rdata      (map0_rdata),
    .bist_run        (bist_run),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data_ones  (bist_data_ones),
    .bist_check      (bist_check),
    .bist_expect_ones(bist_expect_ones),
    .bist_clear      (bist_clear),
    .bist_fail       (collar_fail[MACRO_MAP_EYE0])
  );

  sram_collar #(.KIND(0), .ADDR_BITS(7), .DATA_BITS(64)) u_collar_map1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .func_en         (map1_en),
    .func_we         (map1_we),
    .func_addr       (map1_addr),
    .func_wdata      (map1_wdata),
    .func_ren        (1'b0),
    .func_raddr      (7'd0),
    .func_rdata      (map1_rdata),
    .bist_run        (bist_run),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data_ones  (bist_data_ones),
    .bist_check      (bist_check),
    .bist_expect_ones(bist_expect_ones),
    .bist_clear      (bist_clear),
    .bist_fail       (collar_fail[MACRO_MAP_EYE1])
  );

  sram_collar #(.KIND(1), .ADDR_BITS(6), .DATA_BITS(DESC_BITS)) u_collar_desc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .func_en         (desc_en),
    .func_we         (desc_we),
    .func_addr       (desc_addr),
    .func_wdata      (desc_wdata),
    .func_ren        (1'b0),
    .func_raddr      (6'd0),
    .func_rdata      (desc_rdata),
    .bist_run        (bist_run),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data_ones  (bist_data_ones),
    .bist_check      (bist_check),
    .bist_expect_ones(bist_expect_ones),
    .bist_clear      (bist_clear),
    .bist_fail       (collar_fail[MACRO_DESCRIPTOR])
  );

  sram_collar #(.KIND(2), .ADDR_BITS(7), .DATA_BITS(64)) u_collar_fifo0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .func_en         (fifo_write),
    .func_we         (1'b0),
    .func_addr       (fifo_write_addr),
    .func_wdata      (fifo_write_data[63:0]),
    .func_ren        (fifo_read),
    .func_raddr      (fifo_read_addr),
    .func_rdata      (fifo_read_data[63:0]),
    .bist_run        (bist_run),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data_ones  (bist_data_ones),
    .bist_check      (bist_check),
    .bist_expect_ones(bist_expect_ones),
    .bist_clear      (bist_clear),
    .bist_fail       (collar_fail[MACRO_FIFO_BANK0])
  );

  sram_collar #(.KIND(2), .ADDR_BITS(7), .DATA_BITS(64)) u_collar_fifo1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .func_en         (fifo_write),
    .func_we         (1'b0),
    .func_addr       (fifo_write_addr),
    .func_wdata      (fifo_write_data[127:64]),
    .func_ren        (fifo_read),
    .func_raddr      (fifo_read_addr),
    .func_rdata      (fifo_read_data[127:64]),
    .bist_run        (bist_run),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data_ones  (bist_data_ones),
    .bist_check      (bist_check),
    .bist_expect_ones(bist_expect_ones),
    .bist_clear      (bist_clear),
    .bist_fail       (collar_fail[MACRO_FIFO_BANK1])
  );

  // IDLE
  // S1 to S9 advance together, so once S1 has shifted out eight empty slots in a row, and is empty
  // itself, no quad is left in the front. A load counts from its first beat until load_done.
  logic [3:0] empty_slots;
  logic       load_pending;
  logic       front_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_slots <= 4'd8;
      load_pending <= 1'b0;
    end else begin
      if (advance) begin
        empty_slots <= s1_valid ? 4'd0 : (empty_slots == 4'd8 ? 4'd8 : empty_slots + 4'd1);
      end
      load_pending <= load_valid | (load_pending & !load_done);
    end
  end

  assign front_empty = !s1_valid && empty_slots == 4'd8;
  assign slice_idle = front_empty && !load_pending && !merge_busy && !queue_busy && !fifo_busy;

endmodule
