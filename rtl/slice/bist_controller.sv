// March C- sequencer driving the five SRAM collars of a slice in parallel.
module bist_controller
  import tfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // SLICE SIDE
  input  logic                         bist_start,
  output logic                         bist_run,
  output logic                         bist_done,
  output logic [MACROS_PER_SLICE-1:0]  bist_fail,

  // COLLAR SIDE
  output logic                         bist_en,
  output logic                         bist_we,
  output logic [$clog2(MAP_WORDS)-1:0] bist_addr,
  output logic                         bist_data_ones,
  output logic                         bist_check,
  output logic                         bist_expect_ones,
  output logic                         bist_clear,
  input  logic [MACROS_PER_SLICE-1:0]  collar_fail
);

  localparam int ADDR_BITS = $clog2(MAP_WORDS);
  localparam int LAST_ELEMENT = 5;
  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = ADDR_BITS'(MAP_WORDS - 1);

  // Hold the run five cycles past the last operation, because a rate map compares a read
  // four edges after it leaves here (pin register, macro, capture, fail bit).
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  logic                 controller_clk;
  logic                 sequencing;
  logic [2:0]           element;
  logic                 second_operation;
  logic [ADDR_BITS-1:0] address;
  logic [2:0]           drain;

  clock_gate u_gate_controller (
    .clk        (clk),
    .enable     (bist_start | bist_run | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (controller_clk)
  );

  // MARCH ELEMENTS
  // 0 up w0, 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up r0
  logic                 two_operations;
  logic                 descending;
  logic                 read_operation;
  logic                 ones_operation;
  logic                 last_operation_of_word;
  logic                 last_word;
  logic [ADDR_BITS-1:0] next_address;
  logic [ADDR_BITS-1:0] first_address_of_next;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_operation = two_operations ? !second_operation : (element == 3'd5);
  assign ones_operation = (element == 3'd2 || element == 3'd4) ^ second_operation;
  assign last_operation_of_word = !two_operations || second_operation;
  assign last_word = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign next_address = descending ? address - 1'b1 : address + 1'b1;
  assign first_address_of_next = (element == 3'd2) || (element == 3'd3) ? LAST_ADDRESS : '0;

  // SEQUENCER
  always_ff @(posedge controller_clk) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
      bist_clear <= 1'b0;
      sequencing <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= '0;
      drain <= '0;
    end else if (bist_start) begin
      bist_run <= 1'b1;
      bist_clear <= 1'b1;
      sequencing <= 1'b1;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= '0;
      drain <= DRAIN_CYCLES;
    end else begin
      bist_clear <= 1'b0;

      if (sequencing) begin
        second_operation <= !last_operation_of_word;

        if (last_operation_of_word && last_word) begin
          address <= first_address_of_next;
          element <= element + 3'd1;
          sequencing <= (element != 3'(LAST_ELEMENT));
        end else if (last_operation_of_word) begin
          address <= next_address;
        end
      end else if (bist_run) begin
        drain <= drain - 3'd1;
        bist_run <= (drain != 3'd1);
      end
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge controller_clk) begin
    if (!rst_n || bist_start) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data_ones <= 1'b0;
      bist_check <= 1'b0;
      bist_expect_ones <= 1'b0;
    end else begin
      bist_en <= sequencing;
      bist_we <= sequencing & !read_operation;
      bist_addr <= address;
      bist_data_ones <= ones_operation;
      bist_check <= sequencing & read_operation;
      bist_expect_ones <= ones_operation;
    end
  end

  // RESULT
  always_ff @(posedge controller_clk) begin
    if (!rst_n || bist_start) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (bist_run && !sequencing && drain == 3'd1) begin
      bist_done <= 1'b1;
      bist_fail <= collar_fail;
    end
  end

endmodule
