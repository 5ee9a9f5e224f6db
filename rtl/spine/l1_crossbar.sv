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
  localparam int ENTRY_BITS = BANKS + LINE_BITS + SLOT_BITS;
  localparam int BANK_BITS = 3;  // bank = line[2:0]
  localparam int REQUEST_BITS = LINE_BITS + SLICES + SLICES * SLOT_BITS;

  logic [PORTS-1:0]                              head_valid;
  logic [PORTS-1:0][LINE_BITS-1:0]               head_line;
  logic [PORTS-1:0][SLOT_BITS-1:0]               head_slot;
  logic [PORTS-1:0][BANKS-1:0]                   head_bank;
  logic [PORTS-1:0]                              queue_empty;
  logic [PORTS-1:0]                              pop;

  logic [PORTS-1:0][PORTS-1:0]                   same_line;
  logic [BANKS-1:0][PORTS-1:0]                   candidate;
  logic [BANKS-1:0][PORTS-1:0][PORTS-1:0]        ahead;  // [b][i][j]: port j is served before port i
  logic [BANKS-1:0][PORTS-1:0]                   winner;
  logic [BANKS-1:0][PORTS-1:0]                   match;
  logic [BANKS-1:0][PORTS-1:0]                   joined;
  logic [BANKS-1:0][PORTS-1:0]                   taken;

  logic [BANKS-1:0]                              push_valid;
  logic [BANKS-1:0][LINE_BITS-1:0]               push_line;
  logic [BANKS-1:0][SLICES-1:0]                  push_mask;
  logic [BANKS-1:0][SLICES*SLOT_BITS-1:0]        push_slot;
  logic [BANKS-1:0]                              skid_valid;
  logic [BANKS-1:0]                              bank_open;
  logic [BANKS-1:0]                              out_valid;

  function automatic logic [PORTS-1:0] ports_above(input logic [PORTS-1:0] ports);
    logic [PORTS-1:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < PORTS; i++) begin
      above[i] = above[i-1] || ports[i-1];
    end
    return above;
  endfunction

  // REQUEST QUEUES
  // The bank is decoded at the link and stored with the entry, to keep the decode out of
  // the arbitration cycle.
  for (genvar i = 0; i < PORTS; i++) begin : g_port
    logic [ENTRY_BITS-1:0] head_entry;
    logic [BANKS-1:0]      in_bank;

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        in_bank[b] = req_line[LINE_BITS*i +: BANK_BITS] == BANK_BITS'(b);
      end
    end

    link_queue #(
      .WIDTH(ENTRY_BITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (req_valid[i]),
      .in_data   ({in_bank, req_slot[SLOT_BITS*i +: SLOT_BITS], req_line[LINE_BITS*i +: LINE_BITS]}),
      .pop       (pop[i]),
      .head_valid(head_valid[i]),
      .head_data (head_entry),
      .empty     (queue_empty[i])
    );

    assign head_line[i] = head_entry[LINE_BITS-1:0];
    assign head_slot[i] = head_entry[LINE_BITS +: SLOT_BITS];
    assign head_bank[i] = head_entry[LINE_BITS+SLOT_BITS +: BANKS];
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

  // ROUND ROBIN AND MERGE PER BANK
  // The order between every two ports is decoded from the priority register ahead of the
  // requests, so a winner is one AND-OR level after its candidates. A head joins the winner
  // only from another slice, and only the first port of a slice joins, because a merged
  // request carries one slot per slice.
  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    logic [PORTS-1:0]            priority_mask;  // ports after the last winner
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

      assign candidate[b][i] = head_valid[i] && head_bank[i][b] && bank_open[b];
      assign winner[b][i] = candidate[b][i] && (candidate[b] & ahead[b][i]) == '0;
      assign match[b][i] = head_valid[i] && (winner[b] & same_line[i]) != '0;
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign joined[b][REQ_PORTS*s] = match[b][REQ_PORTS*s];
      assign joined[b][REQ_PORTS*s+1] = match[b][REQ_PORTS*s+1] && !match[b][REQ_PORTS*s];
      assign push_mask[b][s] = taken[b][REQ_PORTS*s] || taken[b][REQ_PORTS*s+1];
      assign slot_select[SLOT_BITS*s +: SLOT_BITS] = (head_slot[REQ_PORTS*s] & {SLOT_BITS{taken[b][REQ_PORTS*s]}})
                                                   | (head_slot[REQ_PORTS*s+1] & {SLOT_BITS{taken[b][REQ_PORTS*s+1]}});
    end

    assign taken[b] = winner[b] | joined[b];
    assign push_valid[b] = winner[b] != '0;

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

  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop = pop | taken[b];
    end
  end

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
    logic                    skid_load;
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
    assign skid_load = !out_free && push_valid[b];

    clock_gate u_out_gate (
      .clk        (clk),
      .enable     (out_load),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
    );

    clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (skid_load),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_request <= skid_held ? skid_request : push_request;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= queue_empty == '1 && req_valid == '0 && out_valid == '0 && skid_valid == '0;
    end
  end

endmodule
