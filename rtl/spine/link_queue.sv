// Six-entry queue at the spine end of a credited slice link, with its head in a register.
module link_queue
  import tfe_pkg::*;
#(
  parameter int WIDTH = LINE_BITS + SLOT_BITS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // LINK SIDE
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  // HEAD
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,  // the entry that moves up to the head next
  output logic [WIDTH-1:0] next_data,
  output logic             empty
);

  localparam int STORE_DEPTH = LINK_CREDITS - 1;  // the head register holds the sixth entry

  logic [STORE_DEPTH-1:0]            write_select;
  logic [STORE_DEPTH-1:0]            read_select;
  logic [STORE_DEPTH-1:0]            store_fill;  // thermometer count of stored entries
  logic [STORE_DEPTH-1:0][WIDTH-1:0] store_read;
  logic [WIDTH-1:0]                  store_head;
  logic                              take_on_pop;
  logic                              take_on_hold;
  logic                              take;
  logic [STORE_DEPTH-1:0]            read_on_pop;
  logic [STORE_DEPTH-1:0]            read_on_hold;
  logic [STORE_DEPTH-1:0]            fill_on_pop;
  logic [STORE_DEPTH-1:0]            fill_on_hold;
  logic                              head_clk;

  function automatic logic [STORE_DEPTH-1:0] rotate(input logic [STORE_DEPTH-1:0] select);
    return {select[STORE_DEPTH-2:0], select[STORE_DEPTH-1]};
  endfunction

  function automatic logic [STORE_DEPTH-1:0] fill_after(input logic [STORE_DEPTH-1:0] fill, input logic push,
                                                        input logic drain);
    if (push && !drain) begin
      return {fill[STORE_DEPTH-2:0], 1'b1};
    end else if (drain && !push) begin
      return {1'b0, fill[STORE_DEPTH-1:1]};
    end
    return fill;
  endfunction

  assign empty = !head_valid && !store_fill[0];
  assign next_valid = store_fill[0];
  assign next_data = store_head;

  // STORE ENTRIES
  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid && write_select[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign store_read[k] = entry & {WIDTH{read_select[k]}};
  end

  always_comb begin
    store_head = '0;
    for (int k = 0; k < STORE_DEPTH; k++) begin
      store_head = store_head | store_read[k];
    end
  end

  // NEXT STATE FOR EITHER POP
  // pop is the last signal to settle in the crossbar cycle, so every state update is formed
  // for both of its values ahead of it and pop only selects.
  assign take_on_pop = store_fill[0];
  assign take_on_hold = store_fill[0] && !head_valid;
  assign take = pop ? take_on_pop : take_on_hold;

  assign read_on_pop = take_on_pop ? rotate(read_select) : read_select;
  assign read_on_hold = take_on_hold ? rotate(read_select) : read_select;
  assign fill_on_pop = fill_after(store_fill, in_valid, take_on_pop);
  assign fill_on_hold = fill_after(store_fill, in_valid, take_on_hold);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= STORE_DEPTH'(1);
      read_select <= STORE_DEPTH'(1);
      store_fill <= '0;
    end else begin
      if (in_valid) begin
        write_select <= rotate(write_select);
      end
      read_select <= pop ? read_on_pop : read_on_hold;
      store_fill <= pop ? fill_on_pop : fill_on_hold;
    end
  end

  // HEAD REGISTER
  // The gate opens whenever an entry is stored, and pop only selects the data. pop can come straight from a
  // port (filt_ready), which has no time left for a clock-gate enable.
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (store_fill[0]),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (take) begin
      head_data <= store_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? store_fill[0] : head_valid || store_fill[0];
    end
  end

endmodule
