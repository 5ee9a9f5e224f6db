module tfe_l1_model
  import tfe_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   req_valid,
  input  logic [271:0] req_line,
  input  logic [31:0]  req_mask,
  input  logic [255:0] req_slot,
  output logic [7:0]   gnt
);

  typedef struct {
    longint due;
    int     slice;
    int     slot;
    line_t  line;
  } line_return_t;

  line_return_t returns [$];
  bit reset_edge_due = 1'b0;               // rst_n fell and no clk edge has passed since

  initial gnt = '1;

  // GRANTS
  always @(negedge clk) begin
    for (int b = 0; b < 8; b++)
      gnt[b] = $urandom_range(99) < gnt_percent;
    if (gnt_off_every > 0 && cycle % longint'(gnt_off_every) < longint'(gnt_off_length))
      gnt = '0;
    if (reset_edge_due)
      gnt = '0;
  end

  // TAKEN REQUESTS
  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (reset_seen && req_valid[b] && gnt[b]) begin
        for (int s = 0; s < 4; s++) begin
          if (req_mask[4*b + s]) begin
            automatic int slot = int'(req_slot[32*b + 8*s +: 8]);
            line_return_t entry;

            if (slot_state[s][slot] != SLOT_FREE)
              fail($sformatf("L1 bank %0d: slice %0d slot %0d requested again before the lane data that frees it was taken", b, s, slot));
            slot_state[s][slot] = SLOT_REQUESTED;

            entry.due = cycle + longint'($urandom_range(return_max, return_min));
            entry.slice = s;
            entry.slot = slot;
            entry.line = req_line[34*b +: 34];
            returns.push_back(entry);
          end
        end
      end
    end

    // LINE RETURNS
    for (int i = 0; i < returns.size(); i++) begin
      if (returns[i].due <= cycle) begin
        slot_state[returns[i].slice][returns[i].slot] = SLOT_RETURNED;
        slot_line[returns[i].slice][returns[i].slot] = returns[i].line;
        returns.delete(i);
        i--;
      end
    end
    returns_pending = returns.size();
    reset_edge_due = 1'b0;
  end

  // CORE RESET
  always @(negedge rst_n) begin
    if (reset_quiets_models) begin
      reset_edge_due = 1'b1;
      gnt = '0;
    end
  end

  always @(posedge rst_n) begin
    returns.delete();
    returns_pending = 0;
    for (int s = 0; s < 4; s++)
      for (int slot = 0; slot < 256; slot++)
        slot_state[s][slot] = SLOT_FREE;
  end

endmodule
