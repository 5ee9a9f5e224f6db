module tfe_tb;
  import tfe_bench_pkg::*;
  import sram_fault_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real  period_ns = 0.8928;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    while (!finished) begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // pclk is started at an odd offset so that its edges never meet those of clk
  initial begin
    #3.217;
    while (!finished) begin
      pclk_cycle++;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // DUT
  logic [3:0]    quad_valid;
  logic [1023:0] quad_coord;
  logic [23:0]   quad_tile_x;
  logic [23:0]   quad_tile_y;
  logic [3:0]    quad_view;
  logic [23:0]   quad_desc;
  logic [3:0]    quad_ready;
  logic [7:0]    l1_req_valid;
  logic [271:0]  l1_req_line;
  logic [31:0]   l1_req_mask;
  logic [255:0]  l1_req_slot;
  logic [7:0]    l1_gnt;
  logic [3:0]    filt_valid;
  logic [511:0]  filt_data;
  logic [3:0]    filt_ready;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  tfe_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .quad_valid  (quad_valid),
    .quad_coord  (quad_coord),
    .quad_tile_x (quad_tile_x),
    .quad_tile_y (quad_tile_y),
    .quad_view   (quad_view),
    .quad_desc   (quad_desc),
    .quad_ready  (quad_ready),
    .l1_req_valid(l1_req_valid),
    .l1_req_line (l1_req_line),
    .l1_req_mask (l1_req_mask),
    .l1_req_slot (l1_req_slot),
    .l1_gnt      (l1_gnt),
    .filt_valid  (filt_valid),
    .filt_data   (filt_data),
    .filt_ready  (filt_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_in     ('0),
    .scan_out    (),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // BENCH MODELS
  for (genvar s = 0; s < 4; s++) begin : g_driver
    tfe_quad_driver #(.SLICE(s)) driver (
      .clk   (clk),
      .ready (quad_ready[s]),
      .valid (quad_valid[s]),
      .coord (quad_coord[256*s +: 256]),
      .tile_x(quad_tile_x[6*s +: 6]),
      .tile_y(quad_tile_y[6*s +: 6]),
      .view  (quad_view[s]),
      .desc  (quad_desc[6*s +: 6])
    );
  end

  tfe_l1_model l1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .req_valid(l1_req_valid),
    .req_line (l1_req_line),
    .req_mask (l1_req_mask),
    .req_slot (l1_req_slot),
    .gnt      (l1_gnt)
  );

  tfe_filter_model filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .filt_valid(filt_valid),
    .filt_data (filt_data),
    .filt_ready(filt_ready)
  );

  tfe_scoreboard scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .quad_valid  (quad_valid),
    .quad_ready  (quad_ready),
    .quad_coord  (quad_coord),
    .quad_tile_x (quad_tile_x),
    .quad_tile_y (quad_tile_y),
    .quad_view   (quad_view),
    .quad_desc   (quad_desc),
    .l1_req_valid(l1_req_valid),
    .l1_req_line (l1_req_line),
    .l1_req_mask (l1_req_mask),
    .l1_req_slot (l1_req_slot),
    .l1_gnt      (l1_gnt),
    .filt_valid  (filt_valid),
    .filt_data   (filt_data),
    .filt_ready  (filt_ready)
  );

  tfe_apb_master apb (
    .pclk   (pclk),
    .presetn(presetn),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  // WATCHDOG
  longint cycle_limit = 200000;

  always @(posedge clk) begin
    if (cycle - last_progress > 20000)
      fail("watchdog: nothing moved for 20000 cycles");
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // CASE FILES
  quad_record_t quad_file [MAX_QUADS];
  load_record_t load_file [MAX_LOADS];

  task automatic read_loads(string path, ref load_record_t list [$]);
    foreach (load_file[i])
      load_file[i] = '0;
    $readmemh(path, load_file);
    list.delete();
    for (int i = 0; i < MAX_LOADS && load_file[i] != 0; i++)
      list.push_back(load_file[i]);
  endtask

  task automatic read_case(string name);
    string directory = "tests/cases";
    int total = 0;

    void'($value$plusargs("cases=%s", directory));
    foreach (quad_file[i])
      quad_file[i] = '0;
    $readmemh({directory, "/", name, ".quads.hex"}, quad_file);
    for (int s = 0; s < 4; s++)
      stream[s].delete();
    for (int i = 0; i < MAX_QUADS && quad_file[i] != 0; i++) begin
      stream[record_slice(quad_file[i])].push_back(quad_file[i]);
      total++;
    end
    read_loads({directory, "/", name, ".tables.hex"}, tables);
    read_loads({directory, "/", name, ".tables2.hex"}, tables2);
    if (total == 0 || tables.size() == 0)
      fail($sformatf("case %s has no quads or no tables", name));
    note($sformatf("case %s: %0d %0d %0d %0d quads, %0d loads, %0d late loads", name,
                   stream[0].size(), stream[1].size(), stream[2].size(), stream[3].size(), tables.size(), tables2.size()));
  endtask

  // Puts a case's quads behind the streams and loads its tables, which only a drained cluster may take
  task automatic append_case(string name);
    string directory = "tests/cases";
    load_record_t extra [$];
    int total = 0;

    void'($value$plusargs("cases=%s", directory));
    foreach (quad_file[i])
      quad_file[i] = '0;
    $readmemh({directory, "/", name, ".quads.hex"}, quad_file);
    for (int i = 0; i < MAX_QUADS && quad_file[i] != 0; i++) begin
      stream[record_slice(quad_file[i])].push_back(quad_file[i]);
      total++;
    end
    read_loads({directory, "/", name, ".tables.hex"}, extra);
    if (total == 0 || extra.size() == 0)
      fail($sformatf("case %s has no quads or no tables", name));
    note($sformatf("case %s appended: %0d quads, %0d loads", name, total, extra.size()));
    load_tables(extra);
  endtask

  // REGISTER MODEL
  logic [11:0] tables_valid_model;
  logic [2:0]  bist_flags_model;           // {aborted, done, busy}
  logic [31:0] load_data_shadow [8];
  bit          load_data_known [8];

  function automatic void forget_apb_state();
    tables_valid_model = '0;
    bist_flags_model = '0;
    for (int k = 0; k < 8; k++) begin
      load_data_shadow[k] = '0;
      load_data_known[k] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] load_command(logic [3:0] mask, logic [1:0] target, logic [6:0] address);
    return {17'b0, address, 2'b00, target, mask};
  endfunction

  task automatic read_status(output logic [31:0] status);
    apb.read_plain(ADDR_STATUS, status, 1'b0);
  endtask

  // Checks core_reset clear and the rest against the model
  task automatic expect_status(string when);
    logic [31:0] status;
    read_status(status);
    if (status[0] || status[3:1] != bist_flags_model || status[19:8] != tables_valid_model)
      fail($sformatf("%s: STATUS %08h, expected core_reset 0, bist flags %03b, tables_valid %03h", when, status, bist_flags_model, tables_valid_model));
  endtask

  task automatic wait_core_reset_clear();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (!status[STATUS_CORE_RESET])
        return;
    end
    fail("STATUS.core_reset stays set after the core reset");
  endtask

  // LOADS
  task automatic write_load_data(logic [255:0] data, int words);
    for (int k = 0; k < words; k++) begin
      if (!load_data_known[k] || load_data_shadow[k] != data[32*k +: 32]) begin
        apb.write_plain(ADDR_LOAD_DATA + 12'(4*k), data[32*k +: 32], 1'b0);
        load_data_shadow[k] = data[32*k +: 32];
        load_data_known[k] = 1'b1;
      end
    end
  endtask

  // Writes one word; with track set, quads accepted during the LOAD_CMD access may read old or new
  task automatic load_word(input load_record_t record, input bit track, output bit error);
    logic [3:0] mask = load_mask(record);
    int target = int'(load_target(record));
    int address = int'(load_address(record));

    write_load_data(load_data(record), target == 2 ? 8 : 2);
    if (track) begin
      for (int s = 0; s < 4; s++) begin
        if (mask[s]) begin
          changed[s][target][address] = 1'b1;
          change_start[s][target][address] = 64'h7fff_ffff_ffff_ffff;
          change_end[s][target][address] = 64'h7fff_ffff_ffff_ffff;
        end
      end
      apb.window_mask = mask;
      apb.window_target = target;
      apb.window_word = address;
      apb.track_window = 1'b1;
    end
    apb.write(ADDR_LOAD_CMD, load_command(mask, 2'(target), 7'(address)), error);
    apb.track_window = 1'b0;
    if (!error && !apb.dropped)
      for (int s = 0; s < 4; s++)
        if (mask[s])
          tables_valid_model[3*s + target] = 1'b1;
  endtask

  task automatic load_tables(load_record_t list [$]);
    foreach (list[i]) begin
      bit error;
      load_word(list[i], 1'b0, error);
      if (error)
        fail($sformatf("LOAD_CMD of table load %0d answered pslverr", i));
    end
    expect_status("after table loads");
  endtask

  // TRAFFIC CONTROL
  function automatic int accepted_sum();
    return accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3];
  endfunction

  function automatic int stream_sum();
    return stream[0].size() + stream[1].size() + stream[2].size() + stream[3].size();
  endfunction

  task automatic offer_up_to(int s, int count);
    offer_limit[s] = count < stream[s].size() ? count : stream[s].size();
  endtask

  task automatic offer_all();
    for (int s = 0; s < 4; s++)
      offer_limit[s] = stream[s].size();
  endtask

  function automatic bit drained();
    for (int s = 0; s < 4; s++)
      if (accepted_total[s] < offer_limit[s] || outstanding[s] != 0 || pair_waiting[s])
        return 1'b0;
    return l1_req_valid == 0 && filt_valid == 0 && returns_pending == 0 && quad_valid == 0;
  endfunction

  // Waits until everything offered was taken and answered, then checks that nothing is left over
  task automatic wait_drained(string when);
    int quiet = 0;
    while (quiet < 16 && !finished) begin
      @(posedge clk);
      quiet = drained() ? quiet + 1 : 0;
    end
    scoreboard.check_drained();
    note($sformatf("drained %s at cycle %0d: %0d quads, %0d lane entries, %0d L1 requests", when, cycle,
                   accepted_sum(), entries_total[0] + entries_total[1] + entries_total[2] + entries_total[3], requests_total));
    for (int s = 0; s < 4; s++)
      for (int slot = 0; slot < 256; slot++)
        if (slot_state[s][slot] != SLOT_FREE) begin
          fail($sformatf("%s: slice %0d slot %0d is still held after all lane data was taken", when, s, slot));
          return;
        end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Waits until no slice has accepted a quad for the given number of cycles
  task automatic wait_input_stopped(int cycles);
    int still = 0;
    int last = accepted_sum();
    while (still < cycles && !finished) begin
      @(posedge clk);
      still = accepted_sum() == last ? still + 1 : 0;
      last = accepted_sum();
      progress();
    end
  endtask

  task automatic wait_accepted(int count);
    while (accepted_sum() < count && !finished)
      @(posedge clk);
  endtask

  task automatic set_backpressure(int gnt, int filt, int stall_permille, int stall_max, int latency_max);
    gnt_percent = gnt;
    filt_percent = filt;
    filt_stall_permille = stall_permille;
    filt_stall_max = stall_max;
    return_min = 1;
    return_max = latency_max;
  endtask

  // RESETS
  // Both resets fall after time zero, so that the synchronizers see the edge that asserts them
  task automatic power_on();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    forget_apb_state();
    repeat (3)
      @(posedge pclk);
    #2.3;
    presetn = 1'b1;
    #1.1;
    rst_n = 1'b1;
    repeat (3)
      @(posedge pclk);
    wait_core_reset_clear();
    apb.expect_read(ADDR_ID, ID_VALUE, '1);
    expect_status("after power-on reset");
  endtask

  task automatic prepare(string name);
    read_case(name);
    set_backpressure(100, 100, 0, 0, 1);
    power_on();
    load_tables(tables);
  endtask

  // Core reset at an odd point of the clock; the drivers keep offering, so a quad waits at every
  // slice when it ends
  task automatic core_reset_pulse(real length_ns);
    #0.31;
    rst_n = 1'b0;
    note($sformatf("core reset at cycle %0d for %.1f ns, %0d quads accepted", cycle, length_ns, accepted_sum()));
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // An idle slice keeps quad_ready high unless a load or a BIST run takes its input, and after a
  // reset that cut a command neither may start
  task automatic expect_no_command(string when);
    int waited = 0;
    while (quad_ready != 4'hF && waited < 200 && !finished) begin
      @(posedge clk);
      waited++;
    end
    repeat (150) begin
      @(posedge clk);
      if (quad_ready != 4'hF) begin
        fail($sformatf("%s: quad_ready %04b at idle slices", when, quad_ready));
        return;
      end
    end
  endtask

  // BIST
  task automatic start_bist(output longint started);
    bit error;
    apb.write(ADDR_BIST_CTRL, 32'h1, error);
    started = apb.access_start;
    if (error)
      fail("BIST_CTRL start answered pslverr");
    tables_valid_model = '0;
    bist_flags_model = 3'b001;
    for (int s = 0; s < 4; s++)
      ring_restart[s] = 1'b1;
  endtask

  // The input stays held for at least a March C- pass after the start was taken
  task automatic check_input_held(longint started);
    while (cycle < started + longint'(MARCH_CYCLES) && !finished) begin
      @(posedge clk);
      if (quad_ready != 0)
        fail($sformatf("quad_ready %04b while BIST holds the input", quad_ready));
    end
  endtask

  task automatic wait_bist_done(output longint finished_at, output logic [31:0] status);
    for (int i = 0; i < 1000; i++) begin
      read_status(status);
      if (!status[STATUS_BIST_BUSY]) begin
        finished_at = apb.access_end;
        bist_flags_model = 3'b010;
        return;
      end
    end
    fail("BIST never finished");
  endtask

  // RUNS
  task automatic run_workload();
    int total;
    int first_count;
    int last_count;
    longint first_cycle;
    longint last_cycle;
    longint begin_cycle;

    prepare("workload");
    set_backpressure(100, 100, 0, 0, 1);
    total = stream_sum();
    begin_cycle = cycle;
    offer_all();

    wait_accepted(total / 10);
    first_cycle = cycle;
    first_count = accepted_sum();
    wait_accepted(total * 9 / 10);
    last_cycle = cycle;
    last_count = accepted_sum();
    wait_drained("workload");

    note($sformatf("FIGURE lanes_per_cycle %.2f", 4.0 * real'(last_count - first_count) / real'(last_cycle - first_cycle)));
    note($sformatf("FIGURE cycles %0d", cycle - begin_cycle));
  endtask

  task automatic run_latency();
    prepare("latency");
    set_backpressure(100, 100, 0, 0, 1);
    offer_mode = OFFER_GROUPS;
    measure_latency = 1'b1;
    offer_all();
    wait_drained("latency");

    if (worst_latency < 0)
      fail("no quad latency was measured");
    note($sformatf("FIGURE quad_latency_cycles %0d", worst_latency));
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("quad latency %0d cycles, limit %0d", worst_latency, LATENCY_LIMIT));
  endtask

  function automatic bit same_requests(quad_record_t a, quad_record_t b);
    if (record_view(a) != record_view(b))
      return 1'b0;
    for (int corner = 0; corner < 16; corner++)
      if (record_corner(a, 1'b0, corner) != record_corner(b, 1'b0, corner))
        return 1'b0;
    return 1'b1;
  endfunction

  // Lengths of the stretches at the start and the end that are alike in every slice
  function automatic int common_length(bit from_end);
    int length = 0;
    forever begin
      for (int s = 0; s < 4; s++) begin
        int index = from_end ? stream[s].size() - 1 - length : length;
        int first = from_end ? stream[0].size() - 1 - length : length;
        if (index < 0 || first < 0 || !same_requests(stream[s][index], stream[0][first]))
          return length;
      end
      length++;
    end
  endfunction

  task automatic run_merge();
    int head;
    int tail;

    prepare("merge");
    head = common_length(1'b0);
    tail = common_length(1'b1);
    if (head == 0 || tail == 0)
      fail("merge case has no stretch common to all slices");

    // Identical slices in step: every line meets its copies at the bank
    set_backpressure(100, 100, 0, 0, 3);
    return_min = 3;
    expect_merged = 1'b1;
    for (int s = 0; s < 4; s++)
      offer_up_to(s, head);
    wait_drained("merge head");
    expect_merged = 1'b0;

    // Grants held off in bursts, so that requests of one line meet at the arbiter
    set_backpressure(60, 70, 4, 60, 25);
    gnt_off_every = 40;
    gnt_off_length = 12;
    for (int s = 0; s < 4; s++)
      offer_up_to(s, stream[s].size() - tail);
    wait_drained("merge middle");
    gnt_off_every = 0;

    set_backpressure(100, 100, 0, 0, 3);
    return_min = 3;
    expect_merged = 1'b1;
    offer_all();
    wait_drained("merge tail");
    expect_merged = 1'b0;
    note($sformatf("merged requests %0d of %0d", merged_requests, requests_total));
  endtask

  task automatic run_backpressure();
    prepare("workload");

    // Lane data blocked until the FIFO and the links are full
    filt_block = 1'b1;
    for (int s = 0; s < 4; s++)
      offer_up_to(s, 180);
    wait_input_stopped(200);
    filt_block = 1'b0;
    wait_drained("backpressure, lane data blocked");

    for (int s = 0; s < 4; s++)
      offer_up_to(s, 240);
    set_backpressure(35, 60, 6, 400, 40);
    wait_drained("backpressure, long stalls");

    offer_mode = OFFER_RANDOM;
    valid_percent = 60;
    set_backpressure(70, 40, 2, 150, 12);
    for (int s = 0; s < 4; s++)
      offer_up_to(s, 200);
    wait_drained("backpressure, random offers");
  endtask

  task automatic run_load();
    load_record_t steady;
    bit error;

    prepare("load");
    if (tables2.size() == 0)
      fail("load case has no late loads");
    set_backpressure(80, 85, 0, 0, 10);
    offer_mode = OFFER_RANDOM;
    valid_percent = 40;
    for (int s = 0; s < 4; s++)
      offer_up_to(s, 20);
    wait_accepted(40);

    valid_percent = 8;
    for (int s = 0; s < 4; s++)
      offer_up_to(s, 44);
    foreach (tables2[i]) begin
      load_word(tables2[i], 1'b1, error);
      if (error)
        fail($sformatf("late load %0d answered pslverr", i));
    end

    offer_mode = OFFER_ALWAYS;
    offer_all();
    wait_drained("load");
    expect_status("after late loads");

    // Rewrites of a word that no late load touches, so no quad can tell old from new
    steady = unchanged_load();
    load_at_idle_slices(steady);
    for (int s = 0; s < 4; s++)
      load_into_held_slice(s, steady);
    expect_status("after loads into held slices");
  endtask

  // A word of the first table set that the late loads leave alone, for every slice
  function automatic load_record_t unchanged_load();
    foreach (tables[i]) begin
      bit touched = 1'b0;
      foreach (tables2[k])
        if (load_target(tables2[k]) == load_target(tables[i]) && load_address(tables2[k]) == load_address(tables[i]))
          touched = 1'b1;
      if (!touched && load_mask(tables[i]) == 4'hF)
        return tables[i];
    end
    fail("load case has no table word that the late loads leave alone");
    return tables[0];
  endfunction

  // At idle slices a load takes exactly one input cycle of each
  task automatic load_at_idle_slices(load_record_t record);
    int low_cycles [4] = '{default: 0};
    bit loading = 1'b1;
    bit error;

    fork
      begin
        load_word(record, 1'b0, error);
        loading = 1'b0;
      end
      while (loading && !finished) begin
        @(posedge clk);
        for (int s = 0; s < 4; s++)
          if (!quad_ready[s])
            low_cycles[s]++;
      end
    join
    if (error)
      fail("LOAD_CMD at idle slices answered pslverr");
    for (int s = 0; s < 4; s++)
      if (low_cycles[s] != 1)
        fail($sformatf("a load at idle slices held slice %0d's quad_ready low for %0d cycles", s, low_cycles[s]));
  endtask

  // The slice's pipeline is held by its lane data, so no slot passes there and the access must
  // wait until the hold is released
  task automatic load_into_held_slice(int s, load_record_t record);
    int original = stream[s].size();
    int stopped = 0;
    longint released = 0;
    bit error;

    set_backpressure(100, 100, 0, 0, 4);
    repeat (2)
      for (int i = 0; i < original; i++)
        stream[s].push_back(stream[s][i]);
    filt_hold[s] = 1'b1;
    offer_limit[s] = stream[s].size();
    while (stopped < 100 && !finished) begin
      @(posedge clk);
      stopped = quad_valid[s] && !quad_ready[s] ? stopped + 1 : 0;
      progress();
    end

    fork
      begin
        load_word(record, 1'b0, error);
        if (error)
          fail($sformatf("LOAD_CMD into held slice %0d answered pslverr", s));
      end
      begin
        wait_cycles(200);
        released = cycle;
        filt_hold[s] = 1'b0;
      end
    join
    if (apb.access_end < released)
      fail($sformatf("LOAD_CMD completed at cycle %0d while slice %0d could not write the word before %0d", apb.access_end, s, released));
    wait_drained($sformatf("load into held slice %0d", s));
  endtask

  // A descriptor that traffic still to come reads, and a word that would spoil it
  function automatic load_record_t spoiling_load();
    int uses [64];
    int best = 0;
    load_record_t record = '0;

    for (int s = 0; s < 4; s++)
      for (int i = accepted_total[s]; i < stream[s].size(); i++)
        uses[int'(record_desc(stream[s][i]))]++;
    for (int d = 0; d < 64; d++)
      if (uses[d] > uses[best])
        best = d;
    record[271:268] = 4'hF;
    record[267:266] = 2'd2;
    record[265:259] = 7'(best);
    record[255:0] = {8{32'h9e37_79b9}} ^ 256'(best);
    return record;
  endfunction

  task automatic run_reset_core();
    longint started;
    longint done_at;
    logic [31:0] status;
    load_record_t spoiler;
    bit error;
    bit seen;
    int third;

    prepare("random");
    third = stream[0].size() / 3;
    spoiler = spoiling_load();
    write_load_data(load_data(spoiler), 8);
    set_backpressure(70, 80, 2, 40, 12);
    for (int s = 0; s < 4; s++)
      offer_up_to(s, 2 * third);
    wait_accepted(60);

    // Grants and lane data held off first, so that every queue holds something when the reset
    // comes. Quads are still offered when the input stops, so every pipeline stage holds one too.
    gnt_percent = 0;
    filt_block = 1'b1;
    wait_input_stopped(40);

    // Long core reset in mid-traffic, with a load and a BIST start that must have no effect
    fork
      core_reset_pulse(300.0);
      begin
        #40;
        read_status(status);
        if (!status[STATUS_CORE_RESET])
          fail($sformatf("STATUS %08h during core reset", status));
        apb.write(ADDR_LOAD_CMD, load_command(4'hF, 2'd2, load_address(spoiler)), error);
        if (!error)
          fail("LOAD_CMD during core reset completed without pslverr");
        apb.write(ADDR_BIST_CTRL, 32'h1, error);
        if (!error)
          fail("BIST_CTRL start during core reset completed without pslverr");
        read_status(status);
        if (!status[STATUS_CORE_RESET] || status[3:1] != 3'b000)
          fail($sformatf("STATUS %08h after refused accesses during core reset", status));
      end
    join
    set_backpressure(70, 80, 2, 40, 12);
    filt_block = 1'b0;
    wait_core_reset_clear();
    expect_status("after core reset");

    for (int s = 0; s < 4; s++)
      offer_up_to(s, 2 * third);
    wait_drained("after core reset");

    // Core reset while a LOAD_CMD waits; the word is rewritten unchanged, so a partial load is harmless
    for (int s = 0; s < 4; s++)
      offer_up_to(s, stream[s].size() - 10);
    wait_accepted(accepted_sum() + 20);
    fork
      begin
        load_word(tables[tables.size() - 1], 1'b0, error);
        if (!error)
          fail("LOAD_CMD cut by a core reset completed without pslverr");
      end
      begin
        @(posedge pclk iff (apb_psel && !apb_penable && apb_paddr == ADDR_LOAD_CMD));
        core_reset_pulse(60.0);
      end
    join
    wait_core_reset_clear();
    expect_status("after core reset during a load");
    wait_drained("after core reset during a load");

    // Core reset while a BIST start waits, which must neither run nor clear tables_valid
    fork
      begin
        apb.write(ADDR_BIST_CTRL, 32'h1, error);
        if (!error)
          fail("BIST_CTRL start cut by a core reset completed without pslverr");
      end
      begin
        @(posedge pclk iff (apb_psel && !apb_penable && apb_paddr == ADDR_BIST_CTRL));
        core_reset_pulse(60.0);
      end
    join
    expect_no_command("after core reset during a BIST start");
    wait_core_reset_clear();
    expect_status("after core reset during a BIST start");

    // Core reset while the core writes a load, found by the load's input cycle at the idle slices
    fork
      begin
        load_word(tables[0], 1'b0, error);
        if (!error)
          fail("LOAD_CMD cut by a core reset in the core domain completed without pslverr");
      end
      begin
        @(posedge clk iff (apb_psel && quad_ready != 4'hF));
        core_reset_pulse(40.0);
      end
    join
    expect_no_command("after core reset during a load in the core domain");
    wait_core_reset_clear();
    load_tables(tables);

    // Core reset shorter than a pclk period, seen on STATUS however short
    offer_all();
    wait_accepted(accepted_sum() + 8);
    gnt_percent = 0;
    filt_block = 1'b1;
    wait_cycles(30);
    seen = 1'b0;
    fork
      core_reset_pulse(4.3);
      for (int i = 0; i < 6; i++) begin
        read_status(status);
        seen |= status[STATUS_CORE_RESET];
      end
    join
    set_backpressure(70, 80, 2, 40, 12);
    filt_block = 1'b0;
    if (!seen)
      fail("a core reset shorter than a pclk period never showed on STATUS.core_reset");
    wait_core_reset_clear();
    wait_drained("after short core reset");

    // Second core reset while the first one's flag is being acknowledged
    fork
      core_reset_pulse(20.0);
      begin
        @(posedge pclk iff (apb_psel && apb_penable && apb_pready && apb_paddr == ADDR_STATUS && apb_prdata[STATUS_CORE_RESET]));
        core_reset_pulse(4.3);
      end
      begin
        int phase = 0;
        for (int i = 0; i < 60 && phase < 3; i++) begin
          read_status(status);
          if (status[STATUS_CORE_RESET] == (phase != 1))
            phase++;
        end
        if (phase < 3)
          fail("a core reset during the core_reset acknowledge never showed on STATUS.core_reset");
      end
    join
    wait_core_reset_clear();
    expect_status("after the resets");

    // BIST waits for every slice, queue and FIFO to be empty, so a run after the resets shows
    // whether any of them was left with a count that the reset should have cleared
    start_bist(started);
    wait_bist_done(done_at, status);
    if (status[3:1] != 3'b010)
      fail($sformatf("STATUS %08h after BIST following the core resets", status));
    apb.expect_read(ADDR_BIST_FAIL, 32'h0, '1);
    expect_status("at the end");
  endtask

  task automatic run_reset_apb();
    longint started;
    logic [31:0] data;
    load_record_t late;
    bit error;
    bit found = 1'b0;
    int target;
    int address;

    prepare("load");
    set_backpressure(75, 80, 2, 40, 12);
    for (int s = 0; s < 3; s++)
      offer_up_to(s, 40);
    offer_up_to(3, 20);
    wait_accepted(30);

    // APB reset alone in mid-traffic, then an access in its first cycle
    @(negedge pclk);
    #1.7;
    presetn = 1'b0;
    #31.0;
    presetn = 1'b1;
    forget_apb_state();
    apb.read(ADDR_ID, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("first APB read after presetn: %08h, pslverr %0d", data, error));
    expect_status("after APB reset");
    for (int k = 0; k < 8; k++)
      apb.expect_read(ADDR_LOAD_DATA + 12'(4*k), 32'h0, '1);
    wait_drained("after APB reset");

    // A load taken by the core is finished there although presetn drops the access
    foreach (tables2[i])
      if (!found && load_mask(tables2[i])[3]) begin
        late = tables2[i];
        found = 1'b1;
      end
    if (!found)
      fail("load case has no late load for slice 3");
    late[271:268] = 4'b1000;
    target = int'(load_target(late));
    address = int'(load_address(late));
    fork
      load_word(late, 1'b1, error);
      begin
        @(posedge clk iff quad_ready[3] == 1'b0);
        #0.2;
        presetn = 1'b0;
      end
    join
    #23.0;
    presetn = 1'b1;
    forget_apb_state();
    if (!apb.dropped)
      fail("the LOAD_CMD access was not cut by presetn");
    apb.read(ADDR_ID, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("first APB read after presetn: %08h, pslverr %0d", data, error));
    change_end[3][target][address] = cycle;
    expect_status("after APB reset during a load");

    // The same word again, which waits until the core has finished the one it took
    load_word(late, 1'b0, error);
    if (error)
      fail("LOAD_CMD after an APB reset answered pslverr");
    expect_status("after the repeated load");

    for (int s = 0; s < 4; s++)
      offer_up_to(s, stream[s].size() - 12);
    wait_drained("after the cut load");

    // APB reset during a BIST run: the core finishes it, and the next load waits for that
    start_bist(started);
    changed = '{default: '{default: '{default: 1'b0}}};
    wait_cycles(200);
    @(negedge pclk);
    #2.9;
    presetn = 1'b0;
    #27.0;
    presetn = 1'b1;
    forget_apb_state();
    apb.read(ADDR_ID, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("first APB read after presetn during BIST: %08h, pslverr %0d", data, error));
    expect_status("after APB reset during BIST");
    load_tables(tables);
    if (cycle < started + longint'(MARCH_CYCLES))
      fail($sformatf("a load completed %0d cycles after a BIST start, before the run could end", cycle - started));

    offer_all();
    wait_drained("after APB reset during BIST");
  endtask

  task automatic run_bist();
    longint started;
    longint done_at;
    logic [31:0] status;
    bit error;
    int quarter;

    prepare("workload");
    quarter = stream[0].size() / 4;
    set_backpressure(80, 85, 2, 60, 10);
    for (int s = 0; s < 4; s++)
      offer_up_to(s, quarter);
    wait_drained("before BIST");

    // From idle, with the requests that must be refused during the run
    start_bist(started);
    read_status(status);
    if (status[3:1] != 3'b001 || status[19:8] != 0)
      fail($sformatf("STATUS %08h just after the BIST start", status));
    load_word(tables[0], 1'b0, error);
    if (!error)
      fail("LOAD_CMD during BIST completed without pslverr");
    apb.write(ADDR_BIST_CTRL, 32'h1, error);
    if (!error)
      fail("second BIST start completed without pslverr");
    wait_bist_done(done_at, status);
    if (status[3:1] != 3'b010 || status[19:8] != 0)
      fail($sformatf("STATUS %08h after BIST", status));
    apb.expect_read(ADDR_BIST_FAIL, 32'h0, '1);
    note($sformatf("FIGURE bist_cycles %0d", done_at - started));
    if (done_at - started > longint'(BIST_CYCLE_LIMIT))
      fail($sformatf("BIST took %0d cycles, limit %0d", done_at - started, BIST_CYCLE_LIMIT));

    // Traffic again from slot 0, then a start while the pipeline is still full
    load_tables(tables);
    for (int s = 0; s < 4; s++)
      offer_up_to(s, 2 * quarter);
    wait_accepted(accepted_sum() + 4 * quarter - 40);
    filt_stall_permille = 30;
    filt_stall_max = 200;
    for (int s = 0; s < 4; s++)
      offer_limit[s] = accepted_total[s] + (quad_valid[s] ? 1 : 0);
    while (quad_valid != 0 && !finished)
      @(posedge clk);

    // Slice 2 held by its filter, so the run must wait for its lane data
    filt_hold = 4'b0100;
    start_bist(started);
    fork
      check_input_held(started);
      begin
        wait_cycles(300);
        filt_hold = 4'b0000;
      end
    join
    wait_bist_done(done_at, status);
    if (status[3:1] != 3'b010)
      fail($sformatf("STATUS %08h after BIST in mid-traffic", status));
    apb.expect_read(ADDR_BIST_FAIL, 32'h0, '1);
    wait_drained("after BIST in mid-traffic");

    // A core reset aborts the run
    load_tables(tables);
    set_backpressure(80, 85, 2, 60, 10);
    for (int s = 0; s < 4; s++)
      offer_up_to(s, 3 * quarter);
    wait_drained("before the aborted BIST");
    start_bist(started);
    wait_cycles(300);
    core_reset_pulse(40.0);
    wait_core_reset_clear();
    bist_flags_model = 3'b100;
    expect_status("after a core reset during BIST");

    load_tables(tables);
    offer_all();
    wait_drained("after the aborted BIST");

    // A new start clears bist_aborted
    start_bist(started);
    read_status(status);
    if (status[3:1] != 3'b001)
      fail($sformatf("STATUS %08h just after a start that follows an aborted run", status));
    wait_bist_done(done_at, status);
    if (status[3:1] != 3'b010)
      fail($sformatf("STATUS %08h after the last BIST", status));
    apb.expect_read(ADDR_BIST_FAIL, 32'h0, '1);
  endtask

  task automatic run_bist_fault();
    longint started;
    longint done_at;
    logic [31:0] status;
    logic [31:0] expected;

    read_case("workload");
    power_on();

    add_fault("tfe_tb.dut.u_slice0.u_collar_map1", 77, 5, 1'b1);
    add_fault("tfe_tb.dut.u_slice1.u_collar_fifo0", -1, 63, 1'b0);
    add_fault("tfe_tb.dut.u_slice2.u_collar_desc", 40, 200, 1'b0);
    add_fault("tfe_tb.dut.u_slice3.u_collar_map0", 0, 0, 1'b1);
    add_fault("tfe_tb.dut.u_slice3.u_collar_fifo1", 127, 31, 1'b1);
    expected = (32'h1 << (5*0 + 1)) | (32'h1 << (5*1 + 3)) | (32'h1 << (5*2 + 2)) | (32'h1 << (5*3 + 0)) | (32'h1 << (5*3 + 4));

    start_bist(started);
    wait_bist_done(done_at, status);
    if (status[3:1] != 3'b010)
      fail($sformatf("STATUS %08h after BIST with faults", status));
    apb.expect_read(ADDR_BIST_FAIL, expected, '1);

    clear_faults();
    add_fault("tfe_tb.dut.u_slice1.u_collar_desc", -1, 255, 1'b1);
    add_fault("tfe_tb.dut.u_slice2.u_collar_fifo1", 3, 0, 1'b0);
    add_fault("tfe_tb.dut.u_slice2.u_collar_map0", 101, 62, 1'b0);
    expected = (32'h1 << (5*1 + 2)) | (32'h1 << (5*2 + 4)) | (32'h1 << (5*2 + 0));
    start_bist(started);
    wait_bist_done(done_at, status);
    apb.expect_read(ADDR_BIST_FAIL, expected, '1);

    // Faults in word 127 that appear after its last write, so only the final read pass can see
    // them. March C- starts about 60 cycles after the access, and the last write to word 127
    // comes 640 cycles before the final read, so faults added 1000 cycles after the access fall
    // between the two.
    clear_faults();
    start_bist(started);
    while (cycle < started + 1000 && !finished)
      @(posedge clk);
    add_fault("tfe_tb.dut.u_slice0.u_collar_map0", 127, 17, 1'b1);
    add_fault("tfe_tb.dut.u_slice1.u_collar_map1", 127, 40, 1'b1);
    add_fault("tfe_tb.dut.u_slice2.u_collar_fifo0", 127, 2, 1'b1);
    add_fault("tfe_tb.dut.u_slice3.u_collar_fifo1", 127, 63, 1'b1);
    expected = (32'h1 << (5*0 + 0)) | (32'h1 << (5*1 + 1)) | (32'h1 << (5*2 + 3)) | (32'h1 << (5*3 + 4));
    wait_bist_done(done_at, status);
    apb.expect_read(ADDR_BIST_FAIL, expected, '1);

    clear_faults();
    start_bist(started);
    wait_bist_done(done_at, status);
    if (status[3:1] != 3'b010)
      fail($sformatf("STATUS %08h after BIST without faults", status));
    apb.expect_read(ADDR_BIST_FAIL, 32'h0, '1);

    load_tables(tables);
    for (int s = 0; s < 4; s++)
      offer_up_to(s, 40);
    wait_drained("after BIST with faults");
  endtask

  task automatic run_apb_errors();
    logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h05C, 12'h100, 12'h420, 12'hFFC, 12'h002, 12'h023};
    logic [31:0] pattern [8];
    logic [31:0] data;
    load_record_t spoiler;
    bit error;
    int map_address;

    prepare("random");

    // Read-only and write-only registers
    apb.write_plain(ADDR_ID, 32'h0, 1'b1);
    apb.expect_read(ADDR_ID, ID_VALUE, '1);
    apb.write_plain(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    expect_status("after a write to STATUS");
    apb.write_plain(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 1'b1);
    apb.expect_read(ADDR_BIST_FAIL, 32'h0, '1);
    apb.expect_read(ADDR_BIST_CTRL, 32'h0, '1);
    apb.expect_read(ADDR_LOAD_CMD, 32'h0, '1);
    apb.write_plain(ADDR_BIST_CTRL, 32'hFFFF_FFFE, 1'b0);
    expect_status("after BIST_CTRL without start");

    // Staged load data
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 8; k++) begin
        pattern[k] = round == 0 ? 32'h1 << (4*k + 1) : (round == 1 ? ~(32'h1 << (4*k + 2)) : $urandom());
        apb.write_plain(ADDR_LOAD_DATA + 12'(4*k), pattern[k], 1'b0);
        load_data_shadow[k] = pattern[k];
      end
      for (int k = 0; k < 8; k++)
        apb.expect_read(ADDR_LOAD_DATA + 12'(4*k), pattern[k], '1);
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb.read(unmapped[i], data, error);
      if (!error)
        fail($sformatf("read of unmapped address %03h completed without pslverr", unmapped[i]));
      apb.write(unmapped[i], 32'hDEAD_BEEF, error);
      if (!error)
        fail($sformatf("write to unmapped address %03h completed without pslverr", unmapped[i]));
    end
    for (int k = 0; k < 8; k++)
      apb.expect_read(ADDR_LOAD_DATA + 12'(4*k), pattern[k], '1);
    expect_status("after unmapped accesses");

    // Refused loads that would spoil words the traffic reads
    spoiler = spoiling_load();
    write_load_data(load_data(spoiler), 8);
    map_address = map_word(stream[0][0]);
    apb.write(ADDR_LOAD_CMD, load_command(4'h0, 2'd0, 7'(map_address)), error);
    if (!error)
      fail("LOAD_CMD with an empty mask completed without pslverr");
    apb.write(ADDR_LOAD_CMD, load_command(4'hF, 2'd3, 7'(map_address)), error);
    if (!error)
      fail("LOAD_CMD with target 3 completed without pslverr");
    apb.write(ADDR_LOAD_CMD, load_command(4'hF, 2'd2, 7'(64 + int'(load_address(spoiler)))), error);
    if (!error)
      fail("LOAD_CMD of descriptor address above 63 completed without pslverr");
    expect_status("after refused loads");

    offer_all();
    wait_drained("after refused loads");
  endtask

  // Repeats the widest quads of each slice's own stream at its end, so that they arrive back to back
  task automatic append_wide_quads(int min_lines, int count);
    for (int s = 0; s < 4; s++) begin
      quad_record_t wide [$];
      foreach (stream[s][i])
        if (unique_lines(stream[s][i], 1'b0).size() >= min_lines)
          wide.push_back(stream[s][i]);
      if (wide.size() == 0)
        fail($sformatf("slice %0d has no quad of %0d lines or more", s, min_lines));
      for (int k = 0; k < count && wide.size() != 0; k++)
        stream[s].push_back(wide[k % wide.size()]);
    end
  endtask

  bit background_stop = 1'b0;

  task automatic background_reads();
    while (!background_stop && !finished) begin
      int k = $urandom_range(7);
      case ($urandom_range(3))
        0: apb.expect_read(ADDR_ID, ID_VALUE, '1);
        1: expect_status("background read");
        2: apb.expect_read(ADDR_BIST_CTRL, 32'h0, '1);
        default: apb.expect_read(ADDR_LOAD_DATA + 12'(4*k), load_data_shadow[k], '1);
      endcase
    end
  endtask

  // The widest quad of a slice arrives just after the BIST start reaches the core domain, with the
  // other slices idle, so the run must wait for a quad that reaches the spine only after the status
  // links have settled. It is offered one cycle after the first access edge, early enough to be
  // taken before the input is held, because a quad taken after the run would read the tables that
  // March C- left behind.
  task automatic bist_with_wide_quad(int s);
    longint started;
    longint done_at;
    logic [31:0] status;
    int widest = 0;

    foreach (stream[s][i])
      if (unique_lines(stream[s][i], 1'b0).size() > unique_lines(stream[s][widest], 1'b0).size())
        widest = i;
    stream[s].push_back(stream[s][widest]);
    set_backpressure(100, 100, 0, 0, 1);
    load_tables(tables);
    fork
      start_bist(started);
      begin
        @(posedge pclk iff (apb_psel && apb_penable && apb_paddr == ADDR_BIST_CTRL));
        @(posedge clk);
        offer_limit[s] = stream[s].size();
      end
    join
    if (accepted_total[s] != stream[s].size())
      fail($sformatf("slice %0d had not taken its quad when the BIST start completed", s));
    wait_bist_done(done_at, status);
    if (status[3:1] != 3'b010)
      fail($sformatf("STATUS %08h after BIST with a quad entering slice %0d", status, s));
    apb.expect_read(ADDR_BIST_FAIL, 32'h0, '1);
    wait_drained($sformatf("after BIST with a quad entering slice %0d", s));
  endtask

  task automatic run_random();
    int seed = 1;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    prepare("random");
    offer_mode = OFFER_RANDOM;
    background_stop = 1'b0;
    fork
      background_reads();
      begin
        // Lane data blocked until the slot rings are full
        valid_percent = 100;
        filt_block = 1'b1;
        for (int s = 0; s < 4; s++)
          offer_up_to(s, stream[s].size() * 3 / 5);
        wait_input_stopped(200);
        filt_block = 1'b0;
        wait_drained("random, lane data blocked");

        for (int phase = 1; phase <= 4; phase++) begin
          valid_percent = $urandom_range(100, 30);
          set_backpressure($urandom_range(100, 25), $urandom_range(100, 40), $urandom_range(8), $urandom_range(200, 1), $urandom_range(40, 1));
          for (int s = 0; s < 4; s++)
            offer_up_to(s, stream[s].size() * (phase + 2) / 6);
          wait_drained($sformatf("random phase %0d", phase));
        end

        // Wide quads back to back, first into blocked lane data, then flowing
        append_wide_quads(8, 40);
        offer_mode = OFFER_ALWAYS;
        set_backpressure(100, 100, 0, 0, 4);
        filt_block = 1'b1;
        for (int s = 0; s < 4; s++)
          offer_up_to(s, stream[s].size() - 20);
        wait_input_stopped(200);
        filt_block = 1'b0;
        wait_drained("random, wide quads into blocked lane data");
        offer_all();
        wait_drained("random, wide quads");

        // The background reads stop here, because they would keep the commands off the bus
        background_stop = 1'b1;
        for (int s = 0; s < 4; s++)
          bist_with_wide_quad(s);

        // Edge cases of the arithmetic and the merge, with the grants thinned so that the
        // pipeline holds often
        append_case("edges");
        set_backpressure(45, 80, 3, 30, 8);
        offer_all();
        wait_drained("edge cases");
      end
    join
  endtask

  // RESET RACES
  int case_size [4];

  // Watches the ports from a rst_n fall on: nothing from before the reset may leave after it, and
  // each slice's first lane data after it starts the ring at slot 0. With offers paused, the quads
  // come back a given number of cycles after quad_ready has returned at every slice.
  task automatic watch_reset_exit(int pulse, int resume_gap);
    bit [3:0] taken_since = '0;
    bit [3:0] entry_seen = '0;
    int resume_at = -1;

    for (int edge_count = 1; edge_count <= 400 && entry_seen != 4'hF && !finished; edge_count++) begin
      @(posedge clk);
      if (edge_count == READY_RESET_EDGES && quad_ready != 0)
        fail($sformatf("reset pulse %0d: quad_ready %04b at the fourth clk edge after rst_n fell", pulse, quad_ready));

      for (int s = 0; s < 4; s++) begin
        if (edge_count >= VALID_RESET_EDGES && !taken_since[s]) begin
          if (filt_valid[s])
            fail($sformatf("reset pulse %0d: slice %0d presents lane data (slot_base %0d, free_count %0d) %0d edges after rst_n fell, before any quad was accepted after the reset",
                           pulse, s, filt_data[128*s +: 8], filt_data[128*s + 8 +: 5], edge_count));
          for (int b = 0; b < 8; b++)
            if (l1_req_valid[b] && l1_req_mask[4*b + s])
              fail($sformatf("reset pulse %0d: L1 bank %0d presents line %09h slot %0d of slice %0d %0d edges after rst_n fell, before any quad was accepted after the reset",
                             pulse, b, l1_req_line[34*b +: 34], l1_req_slot[32*b + 8*s +: 8], s, edge_count));
        end else if (taken_since[s] && !entry_seen[s] && filt_valid[s]) begin
          entry_seen[s] = 1'b1;
          if (filt_data[128*s +: 8] != 0)
            fail($sformatf("reset pulse %0d: the first lane data of slice %0d after the reset has slot_base %0d (free_count %0d), expected slot 0",
                           pulse, s, filt_data[128*s +: 8], filt_data[128*s + 8 +: 5]));
        end
        if (edge_count >= READY_RESET_EDGES && quad_valid[s] && quad_ready[s])
          taken_since[s] = 1'b1;
      end

      if (offers_paused && resume_at < 0 && edge_count >= READY_RESET_EDGES && quad_ready == 4'hF)
        resume_at = edge_count + resume_gap;
      if (offers_paused && resume_at >= 0 && edge_count >= resume_at)
        offers_paused = 1'b0;
    end
    offers_paused = 1'b0;
    if ((taken_since & ~entry_seen) != 0)
      fail($sformatf("reset pulse %0d: slices %04b took quads but gave no lane data within 400 cycles of the reset", pulse, taken_since & ~entry_seen));
    if (taken_since != 4'hF)
      fail($sformatf("reset pulse %0d: slices %04b took no quad within 400 cycles of the reset", pulse, ~taken_since));
  endtask

  // Offset and width in clock periods; a negative gap keeps the quads offered through the reset
  task automatic short_reset_pulse(int pulse, real offset, real width, int resume_gap);
    @(posedge clk);
    #(offset * period_ns);
    if (resume_gap >= 0)
      offers_paused = 1'b1;
    rst_n = 1'b0;
    note($sformatf("reset pulse %0d at cycle %0d + %.2f for %.2f periods, %0d quads accepted", pulse, cycle, offset, width, accepted_sum()));
    fork
      begin
        #(width * period_ns);
        rst_n = 1'b1;
      end
      watch_reset_exit(pulse, resume_gap);
    join
  endtask

  // Pulses that miss every rising edge, at several points of the traffic, and two that span one
  // and two edges
  task automatic short_core_resets();
    real offset [10] = '{0.112, 0.112, 0.05, 0.45, 0.62, 0.3, 0.2, 0.7, 0.7, 0.55};
    real width [10] = '{0.336, 0.336, 0.9, 0.4, 0.3, 0.1, 0.6, 0.2, 0.5, 1.6};
    int resume_gap [10] = '{-1, 0, 4, -1, 2, 8, -1, 3, -1, 2};

    for (int s = 0; s < 4; s++)
      repeat (24)
        for (int i = 0; i < case_size[s]; i++)
          stream[s].push_back(stream[s][i]);
    set_backpressure(100, 100, 0, 0, 4);
    offer_mode = OFFER_RANDOM;
    valid_percent = 85;
    offer_all();

    foreach (offset[i]) begin
      wait_accepted(accepted_sum() + 150 + 40 * i);
      short_reset_pulse(i, offset[i], width[i], resume_gap[i]);
    end
    wait_drained("after short core resets");
    offer_mode = OFFER_ALWAYS;
  endtask

  // Both resets low, then released in one of three orders, presetn just before a falling pclk edge
  // so that the first access has its setup edge at the first rising one
  task automatic release_resets(int order, real delay);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    forget_apb_state();
    repeat (4)
      @(posedge pclk);
    case (order)
      0: begin
        #(10.0 + delay - 5.0 * period_ns);
        rst_n = 1'b1;
        #(5.0 * period_ns);
        presetn = 1'b1;
      end
      1: begin
        #(delay);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
      default: begin
        #(delay);
        presetn = 1'b1;
        fork
          begin
            #(5.0 * period_ns);
            rst_n = 1'b1;
          end
        join_none
      end
    endcase
  endtask

  // Reads STATUS from the first pclk cycle after presetn until core_reset has read clear a few
  // times; it may never read clear and then set again
  task automatic poll_core_reset(string when, int reads_clear, output bit cleared);
    logic [31:0] status;
    string history = "";
    bit error;
    int clear_count = 0;

    cleared = 1'b0;
    for (int i = 0; i < 40 && clear_count < reads_clear && !finished; i++) begin
      apb.read(ADDR_STATUS, status, error);
      history = {history, status[STATUS_CORE_RESET] ? "1" : "0"};
      if (error)
        fail($sformatf("%s: STATUS read %0d answered pslverr", when, i));
      if (status[STATUS_CORE_RESET] && cleared)
        fail($sformatf("%s: STATUS.core_reset read %s, set again after it read clear", when, history));
      if (!status[STATUS_CORE_RESET]) begin
        cleared = 1'b1;
        clear_count++;
      end
    end
    if (!cleared)
      fail($sformatf("%s: STATUS.core_reset never read clear", when));
    note($sformatf("%s: STATUS.core_reset read %s", when, history));
  endtask

  task automatic bring_up_start(string when);
    longint done_at;
    logic [31:0] status;
    bit cleared;
    bit error;

    poll_core_reset(when, 1, cleared);
    apb.write(ADDR_BIST_CTRL, 32'h1, error);
    if (error)
      fail($sformatf("%s: BIST_CTRL start right after STATUS.core_reset read clear answered pslverr", when));
    tables_valid_model = '0;
    bist_flags_model = 3'b001;
    for (int s = 0; s < 4; s++)
      ring_restart[s] = 1'b1;
    read_status(status);
    if (status[3:0] != 4'b0010)
      fail($sformatf("%s: STATUS %08h after the BIST start, expected bist_busy alone", when, status));
    wait_bist_done(done_at, status);
    if (status[3:0] != 4'b0100)
      fail($sformatf("%s: STATUS %08h after the BIST run, expected bist_done alone", when, status));
    apb.expect_read(ADDR_BIST_FAIL, 32'h0, '1);
  endtask

  task automatic status_after_reset_release();
    string order_name [3] = '{"rst_n 5 cycles before presetn", "rst_n with presetn", "presetn 5 cycles before rst_n"};
    real delay [2] = '{0.7, 4.3};
    bit cleared;

    for (int order = 0; order < 3; order++) begin
      foreach (delay[k]) begin
        release_resets(order, delay[k]);
        poll_core_reset($sformatf("%s, presetn %.1f ns after pclk", order_name[order], delay[k]), 6, cleared);
        wait (rst_n);
        release_resets(order, delay[k]);
        bring_up_start($sformatf("bring-up with %s, presetn %.1f ns after pclk", order_name[order], delay[k]));
      end
    end
    load_tables(tables);
  endtask

  function automatic load_record_t table_word(load_record_t list [$], int target, int address);
    foreach (list[i])
      if (int'(load_target(list[i])) == target && int'(load_address(list[i])) == address)
        return list[i];
    fail($sformatf("load case has no word %0d of table %0d", address, target));
    return '0;
  endfunction

  // Word A is taken by the core and waits for input slots behind held lane data when presetn drops
  // the access; word B follows at once. Descriptor 63 stands in for descriptor 9, whose old and late
  // words give the quads' two precomputed versions, so A is the old word and B the late one.
  task automatic load_after_apb_reset();
    load_record_t word_a = table_word(tables, 2, 9);
    load_record_t word_b = table_word(tables2, 2, 9);
    int held_until;
    bit error;

    word_a[271:268] = 4'hF;
    word_a[265:259] = 7'd63;
    word_b[271:268] = 4'hF;
    word_b[265:259] = 7'd63;
    load_word(word_a, 1'b0, error);
    if (error)
      fail("LOAD_CMD of descriptor 63 at idle answered pslverr");

    for (int s = 0; s < 4; s++) begin
      held_until = stream[s].size() + 5 * case_size[s];
      repeat (8)
        for (int i = 0; i < case_size[s]; i++) begin
          quad_record_t record = stream[s][i];
          if (record_desc(record) == 6'd9)
            record[1448:1443] = 6'd63;
          stream[s].push_back(record);
        end
      offer_up_to(s, held_until);
    end
    set_backpressure(100, 100, 0, 0, 4);
    offer_mode = OFFER_ALWAYS;

    fork
      begin
        filt_block = 1'b1;
        wait_cycles(3000);
        filt_block = 1'b0;
      end
      begin
        wait_input_stopped(60);
        for (int s = 0; s < 4; s++)
          if (!quad_valid[s] || quad_ready[s])
            fail($sformatf("slice %0d is not held by its lane data before the load of word A", s));
        for (int k = 0; k < 8; k++)
          load_data_known[k] = 1'b0;
        fork
          load_word(word_a, 1'b0, error);
          begin
            @(posedge pclk iff (apb_psel && !apb_penable && apb_paddr == ADDR_LOAD_CMD));
            wait_cycles(120);
            @(negedge pclk);
            #1.3;
            presetn = 1'b0;
            #30.0;
            presetn = 1'b1;
          end
        join
        if (!apb.dropped)
          fail("LOAD_CMD of word A was not cut by presetn");
        wait (presetn);
        forget_apb_state();

        // The first accesses after presetn may see a wait state
        for (int k = 0; k < 8; k++) begin
          apb.write(ADDR_LOAD_DATA + 12'(4*k), load_data(word_b)[32*k +: 32], error);
          if (error)
            fail($sformatf("LOAD_DATA%0d write after the APB reset answered pslverr", k));
          load_data_shadow[k] = load_data(word_b)[32*k +: 32];
        end
        load_word(word_b, 1'b1, error);
        if (error || apb.dropped)
          fail($sformatf("LOAD_CMD of word B after the APB reset: pslverr %0d, dropped %0d", error, apb.dropped));
        note($sformatf("word B of descriptor 63 written from cycle %0d to %0d", apb.access_start, apb.access_end));
      end
    join
    expect_status("after the load that followed the APB reset");
    offer_all();
    wait_drained("after the load that followed the APB reset");
  endtask

  // The second start waits for the run that the core took before presetn, then runs itself
  task automatic bist_after_apb_reset();
    longint started;
    longint done_at;
    logic [31:0] status;
    bit error;

    start_bist(started);
    changed = '{default: '{default: '{default: 1'b0}}};
    wait_cycles(200);
    @(negedge pclk);
    #2.9;
    presetn = 1'b0;
    #30.0;
    presetn = 1'b1;
    forget_apb_state();

    apb.write(ADDR_BIST_CTRL, 32'h1, error);
    if (error)
      fail("BIST_CTRL start after an APB reset during a run answered pslverr");
    if (apb.access_end < started + longint'(MARCH_CYCLES))
      fail($sformatf("BIST_CTRL start after an APB reset completed %0d cycles after the first start, before that run could end",
                     apb.access_end - started));
    tables_valid_model = '0;
    bist_flags_model = 3'b001;
    for (int s = 0; s < 4; s++)
      ring_restart[s] = 1'b1;
    wait_bist_done(done_at, status);
    if (status[3:1] != 3'b010)
      fail($sformatf("STATUS %08h after the BIST run that followed an APB reset", status));
    if (done_at < started + 2 * longint'(MARCH_CYCLES))
      fail($sformatf("two BIST runs ended %0d cycles after the first start", done_at - started));
    apb.expect_read(ADDR_BIST_FAIL, 32'h0, '1);
    load_tables(tables);
  endtask

  task automatic run_reset_races();
    string part = "all";

    void'($value$plusargs("part=%s", part));
    if (part != "all" && part != "short_pulse" && part != "status_after_apb_reset" && part != "load_after_apb_reset")
      fail($sformatf("unknown part %s", part));
    prepare("load");
    for (int s = 0; s < 4; s++)
      case_size[s] = stream[s].size();
    reset_quiets_models = 1'b1;

    if (part == "all" || part == "short_pulse")
      short_core_resets();
    if (part == "all" || part == "status_after_apb_reset")
      status_after_reset_release();
    if (part == "all" || part == "load_after_apb_reset") begin
      load_after_apb_reset();
      bist_after_apb_reset();
    end
  endtask

  // RUN SELECTION
  initial begin
    automatic string test = "workload";
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    last_progress = 0;

    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "merge":        run_merge();
      "backpressure": run_backpressure();
      "load":         run_load();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "bist":         run_bist();
      "bist_fault":   run_bist_fault();
      "apb_errors":   run_apb_errors();
      "random":       run_random();
      "reset_races":  run_reset_races();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    if (!finished) begin
      $display("BENCH PASS");
      finished = 1'b1;
    end
  end

endmodule
