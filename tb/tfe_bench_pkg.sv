package tfe_bench_pkg;

  // CASE RECORDS
  localparam int QUAD_RECORD_BITS = 1464;
  localparam int LOAD_RECORD_BITS = 272;
  localparam int MAX_QUADS = 8192;
  localparam int MAX_LOADS = 2048;

  typedef logic [QUAD_RECORD_BITS-1:0] quad_record_t;
  typedef logic [LOAD_RECORD_BITS-1:0] load_record_t;
  typedef logic [33:0] line_t;
  typedef line_t line_list_t[$];

  // APB MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h00C;
  localparam logic [11:0] ADDR_LOAD_CMD = 12'h010;
  localparam logic [11:0] ADDR_LOAD_DATA = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5446_4531;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_ABORTED = 3;
  localparam int STATUS_TABLES = 8;

  // TIMING LIMITS
  localparam int LATENCY_LIMIT = 24;
  localparam int BIST_CYCLE_LIMIT = 12000;
  localparam int MARCH_CYCLES = 1280;      // 10 operations on each of 128 words

  // RESET TIMING AT THE PORTS
  localparam int VALID_RESET_EDGES = 2;    // valids low after the first edge, so sampled low from the second
  localparam int READY_RESET_EDGES = 4;    // quad_ready low after the third edge
  localparam int RESET_EXIT_EDGES = 2;

  // OFFER MODES
  typedef enum int {OFFER_ALWAYS, OFFER_RANDOM, OFFER_GROUPS} offer_mode_t;

  // SLOT STATES
  typedef enum int {SLOT_FREE, SLOT_REQUESTED, SLOT_RETURNED} slot_state_t;

  // RUN STATE
  longint cycle = 0;                       // core clock edges since time zero
  longint pclk_cycle = 0;
  longint last_progress = 0;
  bit     finished = 1'b0;
  bit     reset_seen = 1'b0;               // outputs are judged only once the power-on reset has acted

  // STIMULUS
  quad_record_t stream [4][$];
  load_record_t tables [$];
  load_record_t tables2 [$];

  // KNOBS
  offer_mode_t offer_mode = OFFER_ALWAYS;
  int offer_limit [4] = '{default: 0};
  int valid_percent = 100;
  int group_owner = -1;                    // slice whose latency group is in flight
  int gnt_percent = 100;
  int return_min = 1;
  int return_max = 1;
  int filt_percent = 100;
  int filt_stall_permille = 0;
  int filt_stall_max = 0;
  bit filt_block = 1'b0;                   // filt_ready low at every slice
  bit [3:0] filt_hold = '0;                // filt_ready low at these slices
  int gnt_off_every = 0;                   // all grants low for gnt_off_length cycles of every gnt_off_every
  int gnt_off_length = 0;
  bit reset_quiets_models = 1'b0;          // no grant and no filt_ready from a rst_n fall to the next clk edge
  bit offers_paused = 1'b0;                // drivers withdraw their quads, taken or not
  bit trace = 1'b0;
  bit measure_latency = 1'b0;
  bit expect_merged = 1'b0;

  // SHARED BETWEEN MODELS AND SCOREBOARD
  slot_state_t slot_state [4][256] = '{default: '{default: SLOT_FREE}};
  line_t       slot_line [4][256] = '{default: '{default: '0}};
  int          accepted_total [4] = '{default: 0};
  int          entries_total [4] = '{default: 0};
  int          outstanding [4] = '{default: 0};
  bit          pair_waiting [4] = '{default: 1'b0};
  int          l1_pending = 0;
  int          returns_pending = 0;
  int          worst_latency = -1;
  int          merged_requests = 0;
  int          requests_total = 0;
  bit          ring_restart [4] = '{default: 1'b0};
  int          core_commands = 0;        // LOAD_CMD and BIST_CTRL accesses in progress

  // TABLE CHANGES IN FLIGHT
  bit     changed [4][3][128] = '{default: '{default: '{default: 1'b0}}};
  longint change_start [4][3][128] = '{default: '{default: '{default: 0}}};
  longint change_end [4][3][128] = '{default: '{default: '{default: 0}}};

  // REPORTING
  function automatic void fail(string reason);
    if (!finished) begin
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      finished = 1'b1;
    end
  endfunction

  function automatic void note(string text);
    if (!finished)
      $display("%s", text);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // QUAD RECORD FIELDS
  function automatic int record_slice(quad_record_t r);
    return int'(r[1463:1462]);
  endfunction

  function automatic logic record_view(quad_record_t r);
    return r[1461];
  endfunction

  function automatic logic [5:0] record_tile_x(quad_record_t r);
    return r[1460:1455];
  endfunction

  function automatic logic [5:0] record_tile_y(quad_record_t r);
    return r[1454:1449];
  endfunction

  function automatic logic [5:0] record_desc(quad_record_t r);
    return r[1448:1443];
  endfunction

  function automatic logic [255:0] record_coord(quad_record_t r);
    return r[1442:1187];
  endfunction

  function automatic logic record_has_alt(quad_record_t r);
    return r[1186];
  endfunction

  function automatic line_t record_corner(quad_record_t r, bit alternate, int corner);
    if (alternate && r[1186])
      return r[50 + 34*corner +: 34];
    return r[642 + 34*corner +: 34];
  endfunction

  function automatic logic [11:0] record_lane(quad_record_t r, bit alternate, int lane);
    if (alternate && r[1186])
      return r[2 + 12*lane +: 12];
    return r[594 + 12*lane +: 12];
  endfunction

  function automatic int map_word(quad_record_t r);
    return (3 * int'(record_tile_y(r)) + int'(record_tile_x(r)) / 16) % 128;
  endfunction

  // Unique lines in corner order, first appearance kept
  function automatic line_list_t unique_lines(quad_record_t r, bit alternate);
    line_list_t lines;
    for (int corner = 0; corner < 16; corner++) begin
      line_t line = record_corner(r, alternate, corner);
      bit seen = 1'b0;
      foreach (lines[i])
        if (lines[i] == line)
          seen = 1'b1;
      if (!seen)
        lines.push_back(line);
    end
    return lines;
  endfunction

  function automatic bit same_quad(quad_record_t a, quad_record_t b);
    return a[1461:0] == b[1461:0];
  endfunction

  // LOAD RECORD FIELDS
  function automatic logic [3:0] load_mask(load_record_t r);
    return r[271:268];
  endfunction

  function automatic logic [1:0] load_target(load_record_t r);
    return r[267:266];
  endfunction

  function automatic logic [6:0] load_address(load_record_t r);
    return r[265:259];
  endfunction

  function automatic logic [255:0] load_data(load_record_t r);
    return r[255:0];
  endfunction

  // QUIET CLUSTER
  function automatic bit cluster_quiet();
    for (int s = 0; s < 4; s++)
      if (outstanding[s] != 0 || pair_waiting[s])
        return 1'b0;
    return l1_pending == 0;
  endfunction

endpackage
