// Request queue (S12): issued lines held by segment, two request port registers.
module request_queue
  import tfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // SEGMENTS FROM LINE MERGE
  input  logic                              segment_write,
  input  logic                              segment_open,
  input  logic [4*QUAD_LANES*LINE_BITS-1:0] segment_lines,
  input  logic [4*QUAD_LANES-1:0]           segment_mask,
  input  logic [8*LINE_BITS-1:0]            segment_unique_lines,
  input  logic [7:0]                        segment_unique_mask,
  input  logic                              segment_close,
  input  logic [7:0]                        segment_close_mask,
  output logic [1:0]                        segments_used,

  // REQUEST PORTS
  output logic [REQ_PORTS-1:0]              req_valid,
  output logic [REQ_PORTS*LINE_BITS-1:0]    req_line,
  output logic [REQ_PORTS*SLOT_BITS-1:0]    req_slot,
  input  logic [REQ_PORTS-1:0]              req_credit,

  // BIST
  input  logic                              slot_clear,
  output logic                              busy
);

  localparam int SEGMENTS = 3;
  localparam int SEGMENT_LINES = 4 * QUAD_LANES;
  localparam int HALF = SEGMENT_LINES / 2;

  // A segment holds one issue: a lone quad's corners with its first-seen mask, or a pair's union with
  // the eye-0 lines in the low half and the new eye-1 lines in the high half. The open segment is
  // the pairing buffer. It is not read until the next slot closes it.
  logic [SEGMENTS-1:0][SEGMENT_LINES-1:0][LINE_BITS-1:0] segment_line;
  logic [SEGMENTS-1:0][SEGMENT_LINES-1:0]                segment_left;    // lines still to request
  logic [SEGMENTS-1:0]                                   segment_ready;
  logic [1:0]                                            head;
  logic [1:0]                                            tail;
  logic [1:0]                                            open_segment;
  logic [1:0]                                            used;

  function automatic logic [1:0] next_segment(input logic [1:0] index);
    return index == 2'(SEGMENTS - 1) ? 2'd0 : index + 2'd1;
  endfunction

  // CREDITS
  logic [REQ_PORTS-1:0]      credit_return;
  logic [REQ_PORTS-1:0][2:0] credit;
  logic [REQ_PORTS-1:0]      credit_ok;
  logic [REQ_PORTS-1:0]      send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= req_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < REQ_PORTS; p++) begin
      if (!rst_n) begin
        credit[p] <= 3'(LINK_CREDITS);
      end else begin
        credit[p] <= credit[p] + 3'(credit_return[p]) - 3'(send[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < REQ_PORTS; p++) begin
      credit_ok[p] = credit[p] != 3'd0;
    end
  end

  // HEAD SELECTION
  logic [SEGMENT_LINES-1:0][LINE_BITS-1:0] head_line;
  logic [SEGMENT_LINES-1:0]                head_left;
  logic                                    head_ready;
  logic [SEGMENT_LINES-1:0]                first_pick;
  logic [SEGMENT_LINES-1:0]                rest;
  logic [SEGMENT_LINES-1:0]                second_pick;
  logic                                    take_first;
  logic                                    take_second;
  logic [SEGMENT_LINES-1:0]                left_next;
  logic                                    head_done;
  logic [LINE_BITS-1:0]                    first_line;
  logic [LINE_BITS-1:0]                    second_line;

  assign head_line = segment_line[head];
  assign head_left = segment_left[head];
  assign head_ready = segment_ready[head];

  assign first_pick = head_left & (~head_left + 1'b1);
  assign rest = head_left & ~first_pick;
  assign second_pick = rest & (~rest + 1'b1);

  assign take_first = head_ready & (credit_ok[0] | credit_ok[1]);
  assign take_second = head_ready & credit_ok[0] & credit_ok[1] & (|rest);
  assign left_next = head_left & ~(first_pick & {SEGMENT_LINES{take_first}}) & ~(second_pick & {SEGMENT_LINES{take_second}});
  assign head_done = take_first & !(|left_next);

  always_comb begin
    first_line = '0;
    second_line = '0;
    for (int i = 0; i < SEGMENT_LINES; i++) begin
      first_line = first_line | (head_line[i] & {LINE_BITS{first_pick[i]}});
      second_line = second_line | (head_line[i] & {LINE_BITS{second_pick[i]}});
    end
  end

  // SEGMENT WRITES
  logic [SEGMENTS-1:0]                     write_low;
  logic [SEGMENTS-1:0]                     write_high;
  logic [SEGMENTS-1:0]                     close_here;
  logic [SEGMENTS-1:0]                     low_clk;
  logic [SEGMENTS-1:0]                     high_clk;
  logic [SEGMENT_LINES-1:0][LINE_BITS-1:0] corner_line;
  logic [HALF-1:0][LINE_BITS-1:0]          unique_line;

  assign corner_line = segment_lines;
  assign unique_line = segment_unique_lines;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    assign write_low[s] = segment_write && tail == 2'(s);
    assign close_here[s] = segment_close && open_segment == 2'(s);
    assign write_high[s] = (write_low[s] & !segment_open) | close_here[s];

    clock_gate u_gate_low (
      .clk        (clk),
      .enable     (write_low[s]),
      .test_enable(scan_en),
      .gated_clk  (low_clk[s])
    );

    clock_gate u_gate_high (
      .clk        (clk),
      .enable     (write_high[s]),
      .test_enable(scan_en),
      .gated_clk  (high_clk[s])
    );

    logic [HALF-1:0][LINE_BITS-1:0] low_line;
    logic [HALF-1:0][LINE_BITS-1:0] high_line;

    always_ff @(posedge low_clk[s]) begin
      for (int i = 0; i < HALF; i++) begin
        low_line[i] <= segment_open ? unique_line[i] : corner_line[i];
      end
    end

    always_ff @(posedge high_clk[s]) begin
      for (int i = 0; i < HALF; i++) begin
        high_line[i] <= close_here[s] ? unique_line[i] : corner_line[HALF+i];
      end
    end

    assign segment_line[s] = {high_line, low_line};

    always_ff @(posedge clk) begin
      if (write_low[s]) begin
        segment_left[s] <= segment_open ? {8'd0, segment_unique_mask} : segment_mask;
      end else if (close_here[s]) begin
        segment_left[s][SEGMENT_LINES-1:HALF] <= segment_close_mask;
      end else if (head == 2'(s) && take_first) begin
        segment_left[s] <= left_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        segment_ready[s] <= 1'b0;
      end else if (write_low[s]) begin
        segment_ready[s] <= !segment_open;
      end else if (close_here[s]) begin
        segment_ready[s] <= 1'b1;
      end else if (head == 2'(s) && head_done) begin
        segment_ready[s] <= 1'b0;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      open_segment <= '0;
      used <= '0;
    end else begin
      if (head_done) begin
        head <= next_segment(head);
      end
      if (segment_write) begin
        tail <= next_segment(tail);
      end
      if (segment_write && segment_open) begin
        open_segment <= tail;
      end
      used <= used + 2'(segment_write) - 2'(head_done);
    end
  end

  assign segments_used = used;

  // PORT REGISTERS
  logic [SLOT_BITS-1:0]                 next_slot;
  logic [LINE_BITS-1:0]                 port0_line;
  logic [LINE_BITS-1:0]                 port1_line;
  logic [SLOT_BITS-1:0]                 port0_slot;
  logic [SLOT_BITS-1:0]                 port1_slot;
  logic [REQ_PORTS-1:0]                 port_clk;

  assign send[0] = take_first & credit_ok[0];
  assign send[1] = take_second | (take_first & !credit_ok[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || slot_clear) begin
      next_slot <= '0;
    end else begin
      next_slot <= next_slot + SLOT_BITS'(take_first) + SLOT_BITS'(take_second);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= send;
    end
  end

  for (genvar p = 0; p < REQ_PORTS; p++) begin : g_port
    clock_gate u_gate_port (
      .clk        (clk),
      .enable     (send[p]),
      .test_enable(scan_en),
      .gated_clk  (port_clk[p])
    );
  end

  always_ff @(posedge port_clk[0]) begin
    port0_line <= first_line;
    port0_slot <= next_slot;
  end

  // Port 1 takes the first line when port 0 has no credit.
  always_ff @(posedge port_clk[1]) begin
    port1_line <= credit_ok[0] ? second_line : first_line;
    port1_slot <= credit_ok[0] ? next_slot + 1'b1 : next_slot;
  end

  assign req_line = {port1_line, port0_line};
  assign req_slot = {port1_slot, port0_slot};

  // IDLE
  logic credits_home;

  assign credits_home = credit[0] == 3'(LINK_CREDITS) && credit[1] == 3'(LINK_CREDITS);
  assign busy = used != 2'd0 || (|req_valid) || (|credit_return) || !credits_home;

endmodule
