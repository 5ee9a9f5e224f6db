// Latency FIFO: lane entries through the two FIFO banks to the lane link, and the slot ring.
module latency_fifo
  import tfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // ENTRIES FROM LINE MERGE
  input  logic                      entry_write,
  input  logic [LANE_DATA_BITS-1:0] entry_data,
  input  logic [SLOT_BITS:0]        slots_issued,
  output logic                      fifo_room,
  output logic                      ring_room,

  // FIFO BANKS
  output logic                      fifo_write,
  output logic [6:0]                fifo_write_addr,
  output logic [LANE_DATA_BITS-1:0] fifo_write_data,   // bank 0 takes the low half, bank 1 the high half
  output logic                      fifo_read,
  output logic [6:0]                fifo_read_addr,
  input  logic [LANE_DATA_BITS-1:0] fifo_read_data,

  // LANE LINK
  output logic                      lane_valid,
  output logic [LANE_DATA_BITS-1:0] lane_data,
  input  logic                      lane_credit,

  // BIST
  input  logic                      slot_clear,
  output logic                      busy
);

  localparam int FREE_ENTRIES = LINK_CREDITS;

  // The slot count seen here lags a pair's eye-1 lines by one slot (up to 8), and the hold acts one
  // slot late, so two slots of issue (up to 24 lines each) must still fit behind this limit.
  localparam int RING_LIMIT = SLOTS - 8 - 2 * 24;

  // FIFO POINTERS
  // A word is read at the earliest in the cycle after its write was presented, so the macro
  // has written it one edge before it samples the read.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;     // next word to read
  logic [7:0] send_pointer;     // next word to send on the lane link
  logic [7:0] fifo_count;
  logic [2:0] credits;
  logic       read_issue;
  logic       send;
  logic       replay;
  logic [1:0] read_stage;

  assign fifo_count = write_pointer - send_pointer;
  assign fifo_room = fifo_count <= 8'(FIFO_WORDS - 2);

  // Reads run ahead of the credits, so the three-cycle read stays out of the credit loop. A word
  // that meets no credit is dropped with the reads behind it, and reading starts again from it.
  assign send = read_stage[1] && credits != 3'd0;
  assign replay = read_stage[1] && credits == 3'd0;
  assign read_issue = read_pointer != write_pointer && credits != 3'd0 && !replay;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      send_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'(entry_write);
      read_pointer <= replay ? send_pointer : read_pointer + 8'(read_issue);
      send_pointer <= send_pointer + 8'(send);
    end
  end

  assign fifo_write = entry_write;
  assign fifo_write_addr = write_pointer[6:0];
  assign fifo_write_data = entry_data;
  assign fifo_read = read_issue;
  assign fifo_read_addr = read_pointer[6:0];

  // READ PIPELINE
  // The macro returns a word two cycles after its read is presented.
  logic lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      lane_valid <= 1'b0;
    end else begin
      read_stage <= replay ? 2'b00 : {read_stage[0], read_issue};
      lane_valid <= send;
    end
  end

  clock_gate u_gate_lane (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= fifo_read_data;
  end

  // LANE CREDITS
  logic credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'(LINK_CREDITS);
    end else begin
      credit_return <= lane_credit;
      credits <= credits + 3'(credit_return) - 3'(send);
    end
  end

  // FREE COUNTS
  // Entries return their credits in the order they were sent, so the free count of each entry
  // on the link waits here until its credit comes back.
  logic [FREE_ENTRIES-1:0][4:0] free_count;
  logic [2:0]                   push_index;
  logic [2:0]                   pop_index;
  logic [SLOT_BITS:0]           slots_freed;

  function automatic logic [2:0] next_entry(input logic [2:0] index);
    return index == 3'(FREE_ENTRIES - 1) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    for (int e = 0; e < FREE_ENTRIES; e++) begin
      if (send && push_index == 3'(e)) begin
        free_count[e] <= fifo_read_data[12:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || slot_clear) begin
      push_index <= '0;
      pop_index <= '0;
      slots_freed <= '0;
    end else begin
      if (send) begin
        push_index <= next_entry(push_index);
      end
      if (credit_return) begin
        pop_index <= next_entry(pop_index);
        slots_freed <= slots_freed + (SLOT_BITS+1)'(free_count[pop_index]);
      end
    end
  end

  // SLOT RING
  logic [SLOT_BITS:0] slots_used;

  assign slots_used = slots_issued - slots_freed;
  assign ring_room = slots_used <= (SLOT_BITS+1)'(RING_LIMIT);

  // IDLE
  assign busy = fifo_count != 8'd0 || (|read_stage) || lane_valid || credit_return || credits != 3'(LINK_CREDITS);

endmodule
