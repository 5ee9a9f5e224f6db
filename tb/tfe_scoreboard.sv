module tfe_scoreboard
  import tfe_bench_pkg::*;
(
  input logic          clk,
  input logic          rst_n,
  input logic [3:0]    quad_valid,
  input logic [3:0]    quad_ready,
  input logic [1023:0] quad_coord,
  input logic [23:0]   quad_tile_x,
  input logic [23:0]   quad_tile_y,
  input logic [3:0]    quad_view,
  input logic [23:0]   quad_desc,
  input logic [7:0]    l1_req_valid,
  input logic [271:0]  l1_req_line,
  input logic [31:0]   l1_req_mask,
  input logic [255:0]  l1_req_slot,
  input logic [7:0]    l1_gnt,
  input logic [3:0]    filt_valid,
  input logic [511:0]  filt_data,
  input logic [3:0]    filt_ready
);

  // Relation of an accepted quad to the next one accepted at its slice
  typedef enum int {GAP_OPEN, GAP_ADJACENT, GAP_SEPARATE, GAP_UNKNOWN} gap_t;

  typedef struct {
    int     index;
    longint accepted;
    gap_t   gap;
    bit     restart;
    bit     [1:0] versions;     // bit 0 old table contents, bit 1 the second set
  } accepted_quad_t;

  typedef struct {
    line_t  line;
    longint presented;
  } request_t;

  accepted_quad_t pending [4][$];
  request_t       observed [4][256][$];

  int     next_slot [4] = '{default: 0};
  bit     pair_open [4] = '{default: 1'b0};
  int     pair_base [4] = '{default: 0};
  line_t  pair_lines [4][$];
  longint pair_presented [4][$];
  longint last_accept [4] = '{default: 0};
  bit     idle_since [4] = '{default: 1'b1};
  bit     command_since [4] = '{default: 1'b0};
  bit     restart_due [4] = '{default: 1'b0};
  bit     new_seen [4][3][128] = '{default: '{default: '{default: 1'b0}}};

  int     edges_in_reset = 0;
  int     edges_since_release = 100;
  int     edges_since_fall = READY_RESET_EDGES;
  longint presented_at [8] = '{default: 0};
  logic   [7:0] held_valid = '0;
  logic   [271:0] held_line = '0;
  logic   [31:0] held_mask = '0;
  logic   [255:0] held_slot = '0;
  logic   [3:0] filt_held = '0;
  logic   [511:0] filt_held_data = '0;

  // TABLE VERSIONS
  // A word of a table loaded in mid-traffic may be read old or new by a quad accepted during the
  // LOAD_CMD access, so such a quad carries both versions until its lane data decides.
  function automatic bit [1:0] quad_versions(int s, quad_record_t r, longint accepted);
    int targets [2];
    int words [2];
    bit old_possible = 1'b1;
    bit new_possible = 1'b1;
    bit any_change = 1'b0;

    targets[0] = int'(record_view(r));
    words[0] = map_word(r);
    targets[1] = 2;
    words[1] = int'(record_desc(r));

    if (!record_has_alt(r))
      return 2'b01;

    for (int k = 0; k < 2; k++) begin
      if (changed[s][targets[k]][words[k]]) begin
        any_change = 1'b1;
        if (accepted > change_end[s][targets[k]][words[k]])
          old_possible = 1'b0;
        if (accepted <= change_start[s][targets[k]][words[k]])
          new_possible = 1'b0;
      end
    end

    if (!any_change)
      return 2'b01;
    if (!old_possible && !new_possible)
      fail($sformatf("load case: slice %0d quad %0d reads two words that change at different times", s, accepted_total[s]));
    return {new_possible, old_possible};
  endfunction

  // EXPECTED LANE DATA
  function automatic logic [127:0] expected_entry(quad_record_t r, bit alternate, line_list_t issued, int base, int free_count);
    logic [127:0] entry = '0;

    entry[7:0] = base[7:0];
    entry[12:8] = free_count[4:0];
    entry[13] = record_view(r);
    for (int lane = 0; lane < 4; lane++) begin
      entry[16 + 28*lane +: 12] = record_lane(r, alternate, lane);
      for (int corner = 0; corner < 4; corner++) begin
        line_t line = record_corner(r, alternate, 4*lane + corner);
        int index = 0;
        for (int i = issued.size() - 1; i >= 0; i--)
          if (issued[i] == line)
            index = i;
        entry[16 + 28*lane + 12 + 4*corner +: 4] = index[3:0];
      end
    end
    return entry;
  endfunction

  function automatic bit requests_fit(int s, int base, line_list_t lines, int first);
    for (int k = first; k < lines.size(); k++) begin
      int slot = (base + k) % 256;
      if (observed[s][slot].size() == 0 || observed[s][slot][0].line != lines[k])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Of the versions whose lane data matched, the one whose lines were requested
  function automatic int pick_version(int s, bit [1:0] matched, line_list_t lines [2], int base, int first, output bit decided);
    bit [1:0] fitting = '0;
    for (int version = 0; version < 2; version++)
      if (matched[version] && requests_fit(s, base, lines[version], first))
        fitting[version] = 1'b1;
    decided = matched != 2'b11 || fitting == 2'b01 || fitting == 2'b10;
    if (matched == 0)
      return -1;
    if (fitting == 2'b10 || matched == 2'b10)
      return 1;
    return 0;
  endfunction

  // The filter rule says every line an entry names was granted before the entry was taken
  function automatic longint take_request(int s, int slot, line_t line, int quad);
    longint presented;
    if (observed[s][slot].size() == 0) begin
      fail($sformatf("slice %0d quad %0d: line %09h was never requested with slot %0d", s, quad, line, slot));
      return -1;
    end
    if (observed[s][slot][0].line != line) begin
      fail($sformatf("slice %0d quad %0d: slot %0d requested line %09h, expected %09h", s, quad, slot, observed[s][slot][0].line, line));
      return -1;
    end
    presented = observed[s][slot][0].presented;
    void'(observed[s][slot].pop_front());
    if (observed[s][slot].size() != 0)
      fail($sformatf("slice %0d slot %0d was requested more than once", s, slot));
    return presented;
  endfunction

  function automatic string entry_difference(logic [127:0] seen, logic [127:0] expected);
    string text = $sformatf("slot_base %0d/%0d free_count %0d/%0d view %0d/%0d", seen[7:0], expected[7:0], seen[12:8], expected[12:8], seen[13], expected[13]);
    if (seen[15:14] != 0)
      text = {text, " reserved bits set"};
    for (int lane = 0; lane < 4; lane++)
      if (seen[16 + 28*lane +: 28] != expected[16 + 28*lane +: 28])
        text = {text, $sformatf(" lane %0d %07h/%07h", lane, seen[16 + 28*lane +: 28], expected[16 + 28*lane +: 28])};
    return text;
  endfunction

  function automatic void record_latency(int s, quad_record_t r, bit alternate, longint accepted, line_list_t issued, longint presented [$]);
    line_list_t own = unique_lines(r, alternate);
    longint latest = -1;

    foreach (own[k])
      foreach (issued[i])
        if (issued[i] == own[k] && presented[i] > latest)
          latest = presented[i];
    if (measure_latency && latest - accepted > longint'(worst_latency))
      worst_latency = int'(latest - accepted);
  endfunction

  function automatic void note_version(int s, quad_record_t r, bit [1:0] versions, int chosen, bit decided, int quad);
    int targets [2];
    int words [2];

    if (versions != 2'b11 || !decided)
      return;
    targets[0] = int'(record_view(r));
    words[0] = map_word(r);
    targets[1] = 2;
    words[1] = int'(record_desc(r));
    for (int k = 0; k < 2; k++) begin
      if (changed[s][targets[k]][words[k]]) begin
        if (chosen == 1)
          new_seen[s][targets[k]][words[k]] = 1'b1;
        else if (new_seen[s][targets[k]][words[k]])
          fail($sformatf("slice %0d quad %0d read the old word %0d of table %0d after an earlier quad read the new one", s, quad, words[k], targets[k]));
      end
    end
  endfunction

  // Lane data that fits the old table words of a quad that may only read the late ones
  function automatic bit old_words_read(int s, logic [127:0] entry, accepted_quad_t quad, bit partner);
    quad_record_t r = stream[s][quad.index];
    line_list_t own = unique_lines(r, 1'b0);
    line_list_t issued;

    if (quad.versions != 2'b10)
      return 1'b0;
    if (!partner)
      return entry == expected_entry(r, 1'b0, own, next_slot[s], entry[12:8] == 0 ? 0 : own.size());
    issued = pair_lines[s];
    foreach (own[k]) begin
      bit present = 1'b0;
      foreach (issued[i])
        if (issued[i] == own[k])
          present = 1'b1;
      if (!present)
        issued.push_back(own[k]);
    end
    return entry == expected_entry(r, 1'b0, issued, pair_base[s], issued.size());
  endfunction

  // LANE DATA OF AN OPEN PAIR'S SECOND QUAD
  function automatic void check_partner(int s, logic [127:0] entry, accepted_quad_t quad);
    quad_record_t r = stream[s][quad.index];
    line_list_t union_lines [2];
    bit [1:0] matched = '0;
    int chosen;
    bit decided;
    logic [127:0] first_expected = '0;
    bit have_expected = 1'b0;

    for (int version = 0; version < 2; version++) begin
      if (quad.versions[version]) begin
        line_list_t own = unique_lines(r, version[0]);
        line_list_t issued = pair_lines[s];
        logic [127:0] expected;

        if (!record_view(r) || own.size() > 8)
          continue;
        foreach (own[k]) begin
          bit present = 1'b0;
          foreach (issued[i])
            if (issued[i] == own[k])
              present = 1'b1;
          if (!present)
            issued.push_back(own[k]);
        end
        union_lines[version] = issued;
        expected = expected_entry(r, version[0], issued, pair_base[s], issued.size());
        if (!have_expected) begin
          first_expected = expected;
          have_expected = 1'b1;
        end
        if (entry == expected)
          matched[version] = 1'b1;
      end
    end

    chosen = pick_version(s, matched, union_lines, pair_base[s], pair_lines[s].size(), decided);
    if (chosen < 0) begin
      if (!have_expected)
        fail($sformatf("slice %0d quad %0d closes a pair but is not an eye-1 quad of at most 8 lines", s, quad.index));
      else if (old_words_read(s, entry, quad, 1'b1))
        fail($sformatf("slice %0d quad %0d (second of a pair), accepted at cycle %0d after its table word's load completed, read the old word",
                       s, quad.index, quad.accepted));
      else
        fail($sformatf("slice %0d quad %0d (second of a pair) lane data: %s", s, quad.index, entry_difference(entry, first_expected)));
      return;
    end

    begin
      line_list_t issued = union_lines[chosen];
      longint presented [$] = pair_presented[s];
      for (int k = pair_lines[s].size(); k < issued.size(); k++)
        presented.push_back(take_request(s, (pair_base[s] + k) % 256, issued[k], quad.index));
      record_latency(s, r, chosen[0], quad.accepted, issued, presented);
      note_version(s, r, quad.versions, chosen, decided, quad.index);
      next_slot[s] = (pair_base[s] + issued.size()) % 256;
      pair_open[s] = 1'b0;
    end
  endfunction

  // LANE DATA OF A LONE QUAD OR A PAIR'S FIRST QUAD
  function automatic void check_leader(int s, logic [127:0] entry, accepted_quad_t quad);
    quad_record_t r = stream[s][quad.index];
    bit opens_pair = entry[12:8] == 0;
    line_list_t lines [2];
    bit [1:0] matched = '0;
    int chosen;
    bit decided;
    logic [127:0] first_expected = '0;
    bit have_expected = 1'b0;
    gap_t gap = quad.gap;
    bit has_next = pending[s].size() != 0;

    if (quad.restart) begin
      if (pair_open[s])
        fail($sformatf("slice %0d: a pair is open across a BIST run", s));
      next_slot[s] = 0;
    end
    if (gap == GAP_OPEN)
      gap = idle_since[s] ? GAP_SEPARATE : GAP_UNKNOWN;

    for (int version = 0; version < 2; version++) begin
      if (quad.versions[version]) begin
        logic [127:0] expected;
        lines[version] = unique_lines(r, version[0]);
        if (opens_pair && (record_view(r) || lines[version].size() > 8))
          continue;
        expected = expected_entry(r, version[0], lines[version], next_slot[s], opens_pair ? 0 : lines[version].size());
        if (!have_expected) begin
          first_expected = expected;
          have_expected = 1'b1;
        end
        if (entry == expected)
          matched[version] = 1'b1;
      end
    end

    chosen = pick_version(s, matched, lines, next_slot[s], 0, decided);
    if (chosen < 0) begin
      if (!have_expected)
        fail($sformatf("slice %0d quad %0d has free_count 0 but cannot open a pair (eye %0d)", s, quad.index, record_view(r)));
      else if (old_words_read(s, entry, quad, 1'b0))
        fail($sformatf("slice %0d quad %0d, accepted at cycle %0d after its table word's load completed, read the old word",
                       s, quad.index, quad.accepted));
      else
        fail($sformatf("slice %0d quad %0d lane data: %s", s, quad.index, entry_difference(entry, first_expected)));
      return;
    end

    if (opens_pair) begin
      if (!has_next) begin
        fail($sformatf("slice %0d quad %0d opens a pair but no quad followed it", s, quad.index));
        return;
      end
      if (gap == GAP_SEPARATE) begin
        fail($sformatf("slice %0d quad %0d is paired across an empty slot", s, quad.index));
        return;
      end
      if (!record_view(stream[s][pending[s][0].index])) begin
        fail($sformatf("slice %0d quad %0d is paired with an eye-0 quad", s, quad.index));
        return;
      end
    end else if (gap == GAP_ADJACENT && !record_view(r) && lines[chosen].size() <= 8 && has_next
                 && record_view(stream[s][pending[s][0].index])) begin
      // The next quad took the adjacent slot, so it may stay unpaired only with more than 8 lines
      bit [1:0] wide = '0;
      for (int version = 0; version < 2; version++)
        if (pending[s][0].versions[version] && unique_lines(stream[s][pending[s][0].index], version[0]).size() > 8)
          wide[version] = 1'b1;
      if (wide == 0) begin
        fail($sformatf("slice %0d quads %0d and %0d were accepted in adjacent cycles but not paired", s, quad.index, pending[s][0].index));
        return;
      end
      pending[s][0].versions = wide;
    end

    begin
      line_list_t issued = lines[chosen];
      longint presented [$];

      foreach (issued[k])
        presented.push_back(take_request(s, (next_slot[s] + k) % 256, issued[k], quad.index));
      record_latency(s, r, chosen[0], quad.accepted, issued, presented);
      note_version(s, r, quad.versions, chosen, decided, quad.index);

      if (opens_pair) begin
        pair_open[s] = 1'b1;
        pair_base[s] = next_slot[s];
        pair_lines[s] = issued;
        pair_presented[s] = presented;
      end else begin
        next_slot[s] = (next_slot[s] + issued.size()) % 256;
      end
    end
  endfunction

  // CYCLE CHECKS
  always @(negedge rst_n)
    edges_since_fall = 0;

  always @(posedge clk) begin
    if (edges_since_fall < READY_RESET_EDGES)
      edges_since_fall++;
    if (!rst_n) begin
      edges_in_reset++;
      edges_since_release = 0;
      if (edges_in_reset >= READY_RESET_EDGES)
        reset_seen = 1'b1;
    end else begin
      edges_in_reset = 0;
      if (edges_since_release < 100)
        edges_since_release++;
    end
    if (reset_seen)
      check_cycle();
  end

  task automatic check_cycle();
    bit leaving_reset;
    bit reset_in_flight;

    // Reset window
    leaving_reset = rst_n && edges_since_release <= RESET_EXIT_EDGES;
    reset_in_flight = edges_since_fall < READY_RESET_EDGES;
    if (((leaving_reset && !reset_in_flight) || (!rst_n && edges_in_reset >= READY_RESET_EDGES)) && quad_ready != 0)
      fail($sformatf("quad_ready %04b during core reset", quad_ready));
    if (leaving_reset || (!rst_n && edges_in_reset >= VALID_RESET_EDGES)) begin
      if (l1_req_valid != 0)
        fail($sformatf("l1_req_valid %08b during core reset", l1_req_valid));
      if (filt_valid != 0)
        fail($sformatf("filt_valid %04b during core reset", filt_valid));
    end

    // Ring restart after BIST
    for (int s = 0; s < 4; s++) begin
      if (ring_restart[s]) begin
        ring_restart[s] = 1'b0;
        idle_since[s] = 1'b1;
        restart_due[s] = 1'b1;
      end
    end

    // Quad acceptance
    for (int s = 0; s < 4; s++) begin
      if (core_commands != 0)
        command_since[s] = 1'b1;
      if (quad_valid[s] && quad_ready[s]) begin
        accepted_quad_t quad;
        quad_record_t r;

        if (accepted_total[s] >= stream[s].size()) begin
          fail($sformatf("slice %0d accepted a quad the bench did not offer", s));
        end else if (reset_in_flight) begin
          // The slices reset at the third edge after rst_n falls, however short the pulse
          if (trace)
            note($sformatf("%0d slice %0d quad %0d lost to the core reset", cycle, s, accepted_total[s]));
        end else begin
          r = stream[s][accepted_total[s]];
          if (quad_coord[256*s +: 256] != record_coord(r) || quad_tile_x[6*s +: 6] != record_tile_x(r)
              || quad_tile_y[6*s +: 6] != record_tile_y(r) || quad_view[s] != record_view(r) || quad_desc[6*s +: 6] != record_desc(r))
            fail($sformatf("slice %0d quad %0d at the pins differs from its record", s, accepted_total[s]));

          // Cycles with quad_ready low are holds unless a load or BIST may have taken one of them
          if (pending[s].size() != 0 && pending[s][$].gap == GAP_OPEN) begin
            if (cycle == last_accept[s] + 1)
              pending[s][$].gap = GAP_ADJACENT;
            else if (idle_since[s])
              pending[s][$].gap = GAP_SEPARATE;
            else if (command_since[s])
              pending[s][$].gap = GAP_UNKNOWN;
            else
              pending[s][$].gap = GAP_ADJACENT;
            if (trace && cycle != last_accept[s] + 1)
              note($sformatf("%0d slice %0d quads %0d and %0d: %0d cycles apart, gap %s", cycle, s, pending[s][$].index,
                             accepted_total[s], cycle - last_accept[s], pending[s][$].gap.name()));
          end

          if (trace)
            note($sformatf("%0d slice %0d accepts quad %0d, table versions %02b", cycle, s, accepted_total[s], quad_versions(s, r, cycle)));
          quad.index = accepted_total[s];
          quad.accepted = cycle;
          quad.gap = GAP_OPEN;
          quad.restart = restart_due[s];
          quad.versions = quad_versions(s, r, cycle);
          pending[s].push_back(quad);
        end
        restart_due[s] = 1'b0;
        accepted_total[s]++;
        last_accept[s] = cycle;
        idle_since[s] = 1'b0;
        command_since[s] = core_commands != 0;
        progress();
      end else if (quad_ready[s]) begin
        idle_since[s] = 1'b1;
      end
    end

    // L1 requests
    for (int b = 0; b < 8; b++) begin
      if (rst_n && held_valid[b] && (!l1_req_valid[b] || l1_req_line[34*b +: 34] != held_line[34*b +: 34]
                            || l1_req_mask[4*b +: 4] != held_mask[4*b +: 4] || l1_req_slot[32*b +: 32] != held_slot[32*b +: 32]))
        fail($sformatf("L1 bank %0d request changed or dropped before its grant", b));
      if (l1_req_valid[b] && !held_valid[b])
        presented_at[b] = cycle - 1;

      if (l1_req_valid[b]) begin
        if (l1_req_line[34*b +: 3] != b[2:0])
          fail($sformatf("L1 bank %0d presents line %09h of bank %0d", b, l1_req_line[34*b +: 34], l1_req_line[34*b +: 3]));
        if (l1_req_mask[4*b +: 4] == 0)
          fail($sformatf("L1 bank %0d request with an empty slice mask", b));
        for (int s = 0; s < 4; s++)
          if (!l1_req_mask[4*b + s] && l1_req_slot[32*b + 8*s +: 8] != 0)
            fail($sformatf("L1 bank %0d: slot of unmasked slice %0d is not zero", b, s));
      end

      if (l1_req_valid[b] && l1_gnt[b]) begin
        automatic int slices_in = 0;
        if (trace)
          note($sformatf("%0d L1 bank %0d line %09h mask %04b slots %08h", cycle, b, l1_req_line[34*b +: 34], l1_req_mask[4*b +: 4], l1_req_slot[32*b +: 32]));
        for (int s = 0; s < 4; s++) begin
          if (l1_req_mask[4*b + s]) begin
            request_t request;
            request.line = l1_req_line[34*b +: 34];
            request.presented = presented_at[b];
            observed[s][int'(l1_req_slot[32*b + 8*s +: 8])].push_back(request);
            slices_in++;
          end
        end
        requests_total++;
        if (slices_in > 1)
          merged_requests++;
        if (expect_merged && l1_req_mask[4*b +: 4] != 4'b1111)
          fail($sformatf("L1 bank %0d: identical slices issued line %09h in step but the request mask is %04b", b, l1_req_line[34*b +: 34], l1_req_mask[4*b +: 4]));
        progress();
      end
    end
    held_valid = rst_n && !reset_in_flight ? l1_req_valid & ~l1_gnt : '0;
    held_line = l1_req_line;
    held_mask = l1_req_mask;
    held_slot = l1_req_slot;
    l1_pending = (l1_req_valid != 0) ? 1 : 0;

    // Lane data
    for (int s = 0; s < 4; s++) begin
      if (rst_n && filt_held[s] && (!filt_valid[s] || filt_data[128*s +: 128] != filt_held_data[128*s +: 128]))
        fail($sformatf("slice %0d lane data changed or dropped before it was taken", s));

      if (filt_valid[s] && filt_ready[s]) begin
        automatic logic [127:0] entry = filt_data[128*s +: 128];
        if (trace)
          note($sformatf("%0d lane data slice %0d %032h", cycle, s, entry));
        if (pending[s].size() == 0) begin
          fail($sformatf("slice %0d lane data with no quad outstanding", s));
        end else begin
          automatic accepted_quad_t quad = pending[s].pop_front();
          if (pair_open[s])
            check_partner(s, entry, quad);
          else
            check_leader(s, entry, quad);
        end
        entries_total[s]++;
        progress();
      end
    end
    filt_held = rst_n && !reset_in_flight ? filt_valid & ~filt_ready : '0;
    filt_held_data = filt_data;

    for (int s = 0; s < 4; s++) begin
      outstanding[s] = pending[s].size();
      pair_waiting[s] = pair_open[s];
    end
  endtask

  // CORE RESET
  always @(posedge rst_n) begin
    for (int s = 0; s < 4; s++) begin
      pending[s].delete();
      for (int slot = 0; slot < 256; slot++)
        observed[s][slot].delete();
      next_slot[s] = 0;
      pair_open[s] = 1'b0;
      pair_lines[s].delete();
      idle_since[s] = 1'b1;
      restart_due[s] = 1'b0;
      outstanding[s] = 0;
      pair_waiting[s] = 1'b0;
    end
    held_valid = '0;
    filt_held = '0;
  end

  // END OF RUN
  function automatic void check_drained();
    for (int s = 0; s < 4; s++) begin
      if (pending[s].size() != 0)
        fail($sformatf("slice %0d: %0d accepted quads never gave lane data", s, pending[s].size()));
      if (pair_open[s])
        fail($sformatf("slice %0d: a pair was left open", s));
      for (int slot = 0; slot < 256; slot++)
        if (observed[s][slot].size() != 0)
          fail($sformatf("slice %0d slot %0d: request for line %09h that no lane data names", s, slot, observed[s][slot][0].line));
    end
  endfunction

endmodule
