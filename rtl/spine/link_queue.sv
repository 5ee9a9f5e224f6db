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
  output logic             empty
);

  localparam int STORE_DEPTH = LINK_CREDITS - 1;  // the head register holds the sixth entry

  logic [STORE_DEPTH-1:0]            write_select;
  logic [STORE_DEPTH-1:0]            read_select;
  logic [STORE_DEPTH-1:0]            store_fill;  // thermometer count of stored entries
  logic [STORE_DEPTH-1:0][WIDTH-1:0] store_read;
  logic [WIDTH-1:0]                  store_head;
  logic                              refill;
  logic                              take;
  logic                              head_clk;

  assign refill = !head_valid || pop;
  assign take = refill && store_fill[0];
  assign empty = !head_valid && !store_fill[0];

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

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= STORE_DEPTH'(1);
      read_select <= STORE_DEPTH'(1);
      store_fill <= '0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
      end
      if (take) begin
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
      end
      if (in_valid && !take) begin
        store_fill <= {store_fill[STORE_DEPTH-2:0], 1'b1};
      end else if (take && !in_valid) begin
        store_fill <= {1'b0, store_fill[STORE_DEPTH-1:1]};
      end
    end
  end

  // HEAD REGISTER
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= store_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= store_fill[0];
    end
  end

endmodule
