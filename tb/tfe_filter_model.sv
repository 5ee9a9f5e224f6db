module tfe_filter_model
  import tfe_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   filt_valid,
  input  logic [511:0] filt_data,
  output logic [3:0]   filt_ready
);

  int stall_left [4] = '{default: 0};
  bit reset_edge_due = 1'b0;               // rst_n fell and no clk edge has passed since

  initial filt_ready = '0;

  function automatic int corner_slot(logic [127:0] entry, int corner);
    int lane = corner / 4;
    int index = int'(entry[16 + 28*lane + 12 + 4*(corner % 4) +: 4]);
    return (int'(entry[7:0]) + index) % 256;
  endfunction

  function automatic bit lines_returned(int s, logic [127:0] entry);
    for (int corner = 0; corner < 16; corner++)
      if (slot_state[s][corner_slot(entry, corner)] != SLOT_RETURNED)
        return 1'b0;
    return 1'b1;
  endfunction

  // READY
  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      bit allow;

      if (stall_left[s] > 0)
        stall_left[s]--;
      else if (filt_stall_permille > 0 && $urandom_range(999) < filt_stall_permille)
        stall_left[s] = $urandom_range(filt_stall_max, 1);
      allow = !filt_block && !filt_hold[s] && stall_left[s] == 0 && $urandom_range(99) < filt_percent;

      if (filt_valid[s])
        filt_ready[s] = allow && lines_returned(s, filt_data[128*s +: 128]);
      else
        filt_ready[s] = allow;
    end
    if (reset_edge_due)
      filt_ready = '0;
  end

  // TRANSFERS
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset_seen && filt_valid[s] && filt_ready[s]) begin
        automatic logic [127:0] entry = filt_data[128*s +: 128];
        automatic int base = int'(entry[7:0]);
        automatic int free_count = int'(entry[12:8]);

        filter_rule: assert (lines_returned(s, entry))
          else fail($sformatf("filter rule: slice %0d lane data taken before every line it names was returned", s));

        if (free_count > 16)
          fail($sformatf("slice %0d lane data frees %0d slots", s, free_count));
        for (int k = 0; k < free_count && k < 16; k++) begin
          automatic int slot = (base + k) % 256;
          if (slot_state[s][slot] != SLOT_RETURNED)
            fail($sformatf("slice %0d lane data frees slot %0d, which holds no returned line", s, slot));
          slot_state[s][slot] = SLOT_FREE;
        end
      end
    end
    reset_edge_due = 1'b0;
  end

  // CORE RESET
  always @(negedge rst_n) begin
    if (reset_quiets_models) begin
      reset_edge_due = 1'b1;
      filt_ready = '0;
    end
  end

  always @(posedge rst_n) begin
    for (int s = 0; s < 4; s++)
      stall_left[s] = 0;
  end

endmodule
