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
      offer_up_to(s, third);
    wait_accepted(60);

    // Grants and lane data held off first, so that every queue holds something when the reset comes
    gnt_percent = 0;
    filt_block = 1'b1;
    wait_cycles(40);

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
        background_stop = 1'b1;
      end
    join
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
      default:        fail($sformatf("unknown test %s", test));
    endcase

    if (!finished) begin
      $display("BENCH PASS");
      finished = 1'b1;
    end
  end

endmodule
