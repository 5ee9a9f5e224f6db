// BIST collar of one SRAM macro with its pin registers and comparator.
module sram_collar
  import tfe_pkg::*;
#(
  parameter int KIND = 0,        // 0 rate map, 1 descriptor table, 2 FIFO bank
  parameter int ADDR_BITS = 7,
  parameter int DATA_BITS = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // FUNCTIONAL SIDE
  input  logic                         func_en,      // access, or write on the two-port bank
  input  logic                         func_we,
  input  logic [ADDR_BITS-1:0]         func_addr,
  input  logic [DATA_BITS-1:0]         func_wdata,
  input  logic                         func_ren,     // two-port bank only
  input  logic [ADDR_BITS-1:0]         func_raddr,   // two-port bank only
  output logic [DATA_BITS-1:0]         func_rdata,

  // BIST SIDE
  input  logic                         bist_run,
  input  logic                         bist_en,
  input  logic                         bist_we,
  input  logic [$clog2(MAP_WORDS)-1:0] bist_addr,
  input  logic                         bist_data_ones,
  input  logic                         bist_check,
  input  logic                         bist_expect_ones,
  input  logic                         bist_clear,
  output logic                         bist_fail
);

  localparam bit TWO_PORT = (KIND == 2);

  // Skip addresses beyond a smaller macro because one address sequence serves every collar.
  logic                 bist_in_range;
  logic [ADDR_BITS-1:0] bist_word;

  assign bist_in_range = int'(bist_addr) < (1 << ADDR_BITS);
  assign bist_word = bist_addr[ADDR_BITS-1:0];

  // COLLAR MUX
  logic                 next_enable;     // access, or read on the two-port bank
  logic                 next_write;
  logic [ADDR_BITS-1:0] next_address;    // access, or write on the two-port bank
  logic [DATA_BITS-1:0] next_write_data;
  logic                 address_enable;
  logic                 write_data_enable;

  always_comb begin
    if (bist_run) begin
      next_enable = bist_en & bist_in_range & (!TWO_PORT | !bist_we);
      next_write = bist_we & (!TWO_PORT | (bist_en & bist_in_range));
      next_address = bist_word;
      next_write_data = {DATA_BITS{bist_data_ones}};
    end else begin
      next_enable = TWO_PORT ? func_ren : func_en;
      next_write = TWO_PORT ? func_en : func_we;
      next_address = func_addr;
      next_write_data = func_wdata;
    end
  end

  assign address_enable = TWO_PORT ? next_write : next_enable;
  assign write_data_enable = TWO_PORT ? next_write : next_enable & next_write;

  // PIN REGISTERS
  logic                 pin_enable;
  logic                 pin_write;
  logic [ADDR_BITS-1:0] pin_address;
  logic [DATA_BITS-1:0] pin_write_data;
  logic                 address_clk;
  logic                 write_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
    end else begin
      pin_enable <= next_enable;
      pin_write <= next_write;
    end
  end

  clock_gate u_gate_address (
    .clk        (clk),
    .enable     (address_enable),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    pin_address <= next_address;
  end

  clock_gate u_gate_write_data (
    .clk        (clk),
    .enable     (write_data_enable),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    pin_write_data <= next_write_data;
  end

  // MACRO
  if (KIND == 0) begin : g_rate_map
    rate_map_ram u_ram (
      .clk         (clk),
      .enable      (pin_enable),
      .write_enable(pin_write),
      .address     (pin_address),
      .write_data  (pin_write_data),
      .read_data   (func_rdata)
    );
  end else if (KIND == 1) begin : g_descriptor
    descriptor_ram u_ram (
      .clk         (clk),
      .enable      (pin_enable),
      .write_enable(pin_write),
      .address     (pin_address),
      .write_data  (pin_write_data),
      .read_data   (func_rdata)
    );
  end else begin : g_fifo_bank
    logic [ADDR_BITS-1:0] next_read_address;
    logic [ADDR_BITS-1:0] pin_read_address;
    logic                 read_address_clk;

    assign next_read_address = bist_run ? bist_word : func_raddr;

    clock_gate u_gate_read_address (
      .clk        (clk),
      .enable     (next_enable),
      .test_enable(scan_en),
      .gated_clk  (read_address_clk)
    );

    always_ff @(posedge read_address_clk) begin
      pin_read_address <= next_read_address;
    end

    fifo_bank_ram u_ram (
      .clk          (clk),
      .write_enable (pin_write),
      .write_address(pin_address),
      .write_data   (pin_write_data),
      .read_enable  (pin_enable),
      .read_address (pin_read_address),
      .read_data    (func_rdata)
    );
  end

  // COMPARE PIPELINE
  logic bist_clk;
  logic check_at_pins;
  logic expect_at_pins;
  logic check_at_output;
  logic expect_at_output;
  logic mismatch;

  clock_gate u_gate_bist (
    .clk        (clk),
    .enable     (bist_run | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (!rst_n || bist_clear) begin
      check_at_pins <= 1'b0;
      expect_at_pins <= 1'b0;
      check_at_output <= 1'b0;
      expect_at_output <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_at_pins <= bist_check & bist_in_range;
      expect_at_pins <= bist_expect_ones;
      check_at_output <= check_at_pins;
      expect_at_output <= expect_at_pins;
      if (mismatch)
        bist_fail <= 1'b1;
    end
  end

  // Compare the rate map through a copy that loads only on checked BIST reads, because
  // its output feeds the tile code select in the cycle it returns.
  if (KIND == 0) begin : g_capture
    logic                 capture_clk;
    logic [DATA_BITS-1:0] captured_data;
    logic                 check_captured;
    logic                 expect_captured;

    always_ff @(posedge bist_clk) begin
      if (!rst_n || bist_clear) begin
        check_captured <= 1'b0;
        expect_captured <= 1'b0;
      end else begin
        check_captured <= check_at_output;
        expect_captured <= expect_at_output;
      end
    end

    clock_gate u_gate_capture (
      .clk        (clk),
      .enable     (bist_run & check_at_output),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured_data <= func_rdata;
    end

    assign mismatch = check_captured & (expect_captured ? !(&captured_data) : |captured_data);
  end else begin : g_direct
    assign mismatch = check_at_output & (expect_at_output ? !(&func_rdata) : |func_rdata);
  end

endmodule
