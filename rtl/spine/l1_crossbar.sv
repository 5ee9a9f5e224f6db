// Request queues, same-line merge and per-bank arbitration toward the L1 banks.
module l1_crossbar
  import tfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // SLICE REQUEST PORTS
  input  logic [SLICES*REQ_PORTS-1:0]           req_valid,
  input  logic [SLICES*REQ_PORTS*LINE_BITS-1:0] req_line,
  input  logic [SLICES*REQ_PORTS*SLOT_BITS-1:0] req_slot,
  output logic [SLICES*REQ_PORTS-1:0]           req_credit,

  // L1 BANKS
  output logic [BANKS-1:0]                      l1_req_valid,
  output logic [BANKS*LINE_BITS-1:0]            l1_req_line,
  output logic [BANKS*SLICES-1:0]               l1_req_mask,
  output logic [BANKS*SLICES*SLOT_BITS-1:0]     l1_req_slot,
  input  logic [BANKS-1:0]                      l1_gnt,

  output logic                                  idle
);

  localparam int PORTS = SLICES * REQ_PORTS;
  localparam int ENTRY_BITS = LINE_BITS + SLOT_BITS;
  localparam int BANK_BITS = 3;  // bank = line[2:0]
  localparam int REQUEST_BITS = LINE_BITS + SLICES + SLICES * SLOT_BITS;

  logic [PORTS-1:0]                              head_valid;
  logic [PORTS-1:0][LINE_BITS-1:0]               head_line;
  logic [PORTS-1:0][SLOT_BITS-1:0]               head_slot;
  logic [PORTS-1:0][BANKS-1:0]                   request;  // head valid, one bit per bank
  logic [PORTS-1:0]                              queue_empty;
  logic [PORTS-1:0]                              pop;

  logic [PORTS-1:0][PORTS-1:0]                   same_line;
  logic [SLICES-1:0]                             same_bank;  // both heads of a slice on one bank
  logic [BANKS-1:0][PORTS-1:0][PORTS-1:0]        ahead;  // [b][i][j]: port j is served before port i
  logic [BANKS-1:0][PORTS-1:0]                   winner;
  logic [BANKS-1:0][PORTS-1:0]                   match;
  logic [BANKS-1:0][PORTS-1:0]                   taken;
  logic [PORTS-1:0]                              won;
  logic [PORTS-1:0]                              joined;

  logic [BANKS-1:0]                              push_valid;
  logic [BANKS-1:0][LINE_BITS-1:0]               push_line;
  logic [BANKS-1:0][SLICES-1:0]                  push_mask;
  logic [BANKS-1:0][SLICES*SLOT_BITS-1:0]        push_slot;
  logic [BANKS-1:0]                              skid_valid;
  logic [BANKS-1:0]                              bank_open;
  logic [BANKS-1:0]                              out_valid;
  logic                                          links_quiet;
  logic                                          queues_quiet;

  function automatic logic [PORTS-1:0] ports_above(input logic [PORTS-1:0] ports);
    logic [PORTS-1:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < PORTS; i++) begin
      above[i] = above[i-1] || ports[i-1];
    end
    return above;
  endfunction

  // REQUEST QUEUES
  for (genvar i = 0; i < PORTS; i++) begin : g_port
    logic [ENTRY_BITS-1:0] head_entry;
    logic                  next_valid;
    logic [ENTRY_BITS-1:0] next_entry;
    logic [BANKS-1:0]      next_request;
    logic [BANKS-1:0]      request_on_hold;

    link_queue #(
      .WIDTH(ENTRY_BITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (req_valid[i]),
      .in_data   ({req_slot[SLOT_BITS*i +: SLOT_BITS], req_line[LINE_BITS*i +: LINE_BITS]}),
      .pop       (pop[i]),
      .head_valid(head_valid[i]),
      .head_data (head_entry),
      .next_valid(next_valid),
      .next_data (next_entry),
      .empty     (queue_empty[i])
    );

    assign head_line[i] = head_entry[LINE_BITS-1:0];
    assign head_slot[i] = head_entry[LINE_BITS +: SLOT_BITS];

    // HEAD REQUEST BY BANK
    // The head valid is kept once more as one bit per bank, loaded together with the head
    // register, so the arbiters see neither the bank decode nor the fanout of one valid flop.
    // Like the queue, it selects on pop last.
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        next_request[b] = next_valid && next_entry[BANK_BITS-1:0] == BANK_BITS'(b);
      end
    end

    assign request_on_hold = head_valid[i] ? request[i] : next_request;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request[i] <= '0;
      end else begin
        request[i] <= pop[i] ? next_request : request_on_hold;
      end
    end
  end

  // SAME LINE ACROSS SLICES
  for (genvar i = 0; i < PORTS; i++) begin : g_match
    for (genvar j = 0; j < PORTS; j++) begin : g_other
      if (i / REQ_PORTS == j / REQ_PORTS) begin : g_own_slice
        assign same_line[i][j] = 1'b0;
      end else begin : g_other_slice
        assign same_line[i][j] = head_line[i] == head_line[j];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_bank
    assign same_bank[s] = (request[REQ_PORTS*s] & request[REQ_PORTS*s+1]) != '0;
  end

  // ROUND ROBIN AND MERGE PER BANK
  // The order between every two ports is decoded from the priority register ahead of the
  // requests, so a winner is one AND-OR level after its requests. A head joins the winner
  // only from another slice, and only the first port of a slice joins, because a merged
  // request carries one slot per slice.
  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    logic [PORTS-1:0]            priority_mask;  // ports after the last winner
    logic [PORTS-1:0]            bank_request;
    logic [LINE_BITS-1:0]        line_select;
    logic [SLICES*SLOT_BITS-1:0] slot_select;

    for (genvar i = 0; i < PORTS; i++) begin : g_port
      for (genvar j = 0; j < PORTS; j++) begin : g_rival
        if (j == i) begin : g_self
          assign ahead[b][i][j] = 1'b0;
        end else if (j < i) begin : g_lower
          assign ahead[b][i][j] = priority_mask[j] || !priority_mask[i];
        end else begin : g_higher
          assign ahead[b][i][j] = priority_mask[j] && !priority_mask[i];
        end
      end

      assign bank_request[i] = request[i][b];
      assign winner[b][i] = bank_open[b] && bank_request[i] && (bank_request & ahead[b][i]) == '0;
      assign match[b][i] = bank_request[i] && (winner[b] & same_line[i]) != '0;
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign taken[b][REQ_PORTS*s] = winner[b][REQ_PORTS*s] || match[b][REQ_PORTS*s];
      assign taken[b][REQ_PORTS*s+1] = winner[b][REQ_PORTS*s+1] || (match[b][REQ_PORTS*s+1] && !match[b][REQ_PORTS*s]);
      assign push_mask[b][s] = taken[b][REQ_PORTS*s] || taken[b][REQ_PORTS*s+1];
      assign slot_select[SLOT_BITS*s +: SLOT_BITS] = (head_slot[REQ_PORTS*s] & {SLOT_BITS{taken[b][REQ_PORTS*s]}})
                                                   | (head_slot[REQ_PORTS*s+1] & {SLOT_BITS{taken[b][REQ_PORTS*s+1]}});
    end

    // A bank with any request always has a winner, so push_valid does not wait for it.
    assign push_valid[b] = bank_open[b] && bank_request != '0;

    always_comb begin
      line_select = '0;
      for (int i = 0; i < PORTS; i++) begin
        line_select = line_select | (head_line[i] & {LINE_BITS{winner[b][i]}});
      end
    end

    assign push_line[b] = line_select;
    assign push_slot[b] = slot_select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '0;
      end else if (push_valid[b]) begin
        priority_mask <= ports_above(winner[b]);
      end
    end
  end

  // POP
  // Pop repeats taken per port, so that it does not wait for an OR across the banks. A head
  // with the line of a winner is on that winner's bank, so it is matched against the winners
  // of all banks at once.
  always_comb begin
    won = '0;
    for (int b = 0; b < BANKS; b++) begin
      won = won | winner[b];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_join
    logic [REQ_PORTS-1:0] hit;

    for (genvar p = 0; p < REQ_PORTS; p++) begin : g_port
      assign hit[p] = head_valid[REQ_PORTS*s+p] && (won & same_line[REQ_PORTS*s+p]) != '0;
    end

    assign joined[REQ_PORTS*s] = hit[0];
    assign joined[REQ_PORTS*s+1] = hit[1] && !(hit[0] && same_bank[s]);
  end

  assign pop = won | joined;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= '0;
    end else begin
      req_credit <= pop;
    end
  end

  // BANK OUTPUT REGISTERS
  // A bank takes a new request only while its skid register is empty, so the arbitration
  // never waits on l1_gnt. The grant only steers the output and skid registers.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                    out_free;
    logic                    out_load;
    logic                    out_clk;
    logic                    skid_clk;
    logic                    out_held;
    logic                    skid_held;
    logic                    open;       // copy of !skid_held for the arbiters, to keep the mux select load off it
    logic [REQUEST_BITS-1:0] push_request;
    logic [REQUEST_BITS-1:0] skid_request;
    logic [REQUEST_BITS-1:0] out_request;

    assign push_request = {push_slot[b], push_mask[b], push_line[b]};
    assign out_free = !out_held || l1_gnt[b];
    assign out_load = out_free && (skid_held || push_valid[b]);

    // The gates open on registered terms and the push only, and l1_gnt selects the data behind them, so the
    // grant port reaches no clock-gate enable. The skid register may take a push while out_free, which is
    // harmless because skid_held stays low.
    clock_gate u_out_gate (
      .clk        (clk),
      .enable     (skid_held || push_valid[b]),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
    );

    clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (out_held && push_valid[b]),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      if (out_load) begin
        out_request <= skid_held ? skid_request : push_request;
      end
    end

    always_ff @(posedge skid_clk) begin
      skid_request <= push_request;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_held <= 1'b0;
        skid_held <= 1'b0;
        open <= 1'b0;
      end else begin
        if (out_free) begin
          out_held <= skid_held || push_valid[b];
          skid_held <= 1'b0;
          open <= 1'b1;
        end else if (push_valid[b]) begin
          skid_held <= 1'b1;
          open <= 1'b0;
        end
      end
    end

    assign out_valid[b] = out_held;
    assign skid_valid[b] = skid_held;
    assign bank_open[b] = open;
    assign l1_req_valid[b] = out_held;
    assign l1_req_line[LINE_BITS*b +: LINE_BITS] = out_request[LINE_BITS-1:0];
    assign l1_req_mask[SLICES*b +: SLICES] = out_request[LINE_BITS +: SLICES];
    assign l1_req_slot[SLICES*SLOT_BITS*b +: SLICES*SLOT_BITS] = out_request[LINE_BITS+SLICES +: SLICES*SLOT_BITS];
  end

  // IDLE FOR BIST
  // The link valids arrive late in the cycle, so they are reduced into a register of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      links_quiet <= 1'b0;
      queues_quiet <= 1'b0;
    end else begin
      links_quiet <= req_valid == '0;
      queues_quiet <= queue_empty == '1 && out_valid == '0 && skid_valid == '0;
    end
  end

  assign idle = links_quiet && queues_quiet;

endmodule
