// Holds the slices, starts March C- on every macro and collects the fail bits.
module bist_scheduler
  import tfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // APB START AND STATUS
  input  logic                               start_request,  // pclk domain
  output logic                               start_ack,
  output logic                               run_done,
  output logic [SLICES*MACROS_PER_SLICE-1:0] run_fail,       // static while run_done is high

  // INTERLOCKS
  input  logic                               loader_idle,
  output logic                               quiet,
  input  logic                               crossbar_idle,
  input  logic                               lane_output_idle,

  // SLICE BIST LINKS
  output logic [SLICES-1:0]                  bist_hold,
  output logic [SLICES-1:0]                  bist_start,
  input  logic [SLICES-1:0]                  bist_idle,
  input  logic [SLICES-1:0]                  bist_done,
  input  logic [SLICES*MACROS_PER_SLICE-1:0] bist_fail
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN,
    BIST_REPORT
  } bist_state_t;

  bist_state_t       state;
  logic              request_active;
  logic              take;
  logic [2:0]        wait_count;
  logic              settled;
  logic [SLICES-1:0] idle_seen;  // spine ends of the slice status links
  logic [SLICES-1:0] done_seen;
  logic              collect;
  logic              fail_clk;

  handshake_sync u_request_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .line_in(start_request),
    .armed  (),
    .active (request_active)
  );

  assign take = state == BIST_IDLE && request_active && !start_ack && loader_idle;
  assign quiet = state == BIST_IDLE && !request_active;

  // The slice status links lag bist_hold and bist_start by several registers, so status is
  // trusted only eight cycles after either changes.
  assign settled = wait_count == 3'd7;
  assign collect = state == BIST_RUN && settled && done_seen == '1;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      wait_count <= 3'd0;
      idle_seen <= '0;
      done_seen <= '0;
      bist_hold <= '0;
      bist_start <= '0;
      start_ack <= 1'b0;
      run_done <= 1'b0;
    end else begin
      idle_seen <= bist_idle;
      done_seen <= bist_done;
      bist_start <= '0;

      if (!settled) begin
        wait_count <= wait_count + 3'd1;
      end

      if (start_ack && !request_active) begin
        start_ack <= 1'b0;
      end

      case (state)
        BIST_IDLE: begin
          if (take) begin
            state <= BIST_DRAIN;
            start_ack <= 1'b1;
            run_done <= 1'b0;
            bist_hold <= '1;
            wait_count <= 3'd0;
          end
        end

        BIST_DRAIN: begin
          if (settled && idle_seen == '1 && crossbar_idle && lane_output_idle) begin
            state <= BIST_RUN;
            bist_start <= '1;
            wait_count <= 3'd0;
          end
        end

        BIST_RUN: begin
          if (collect) begin
            state <= BIST_REPORT;
          end
        end

        BIST_REPORT: begin
          state <= BIST_IDLE;
          run_done <= 1'b1;
          bist_hold <= '0;
        end
      endcase
    end
  end

  // FAIL BITS
  // The fail bits are captured a cycle before run_done rises, so they are settled
  // whenever the APB side sees the synchronized done.
  clock_gate u_fail_gate (
    .clk        (clk),
    .enable     (collect),
    .test_enable(scan_en),
    .gated_clk  (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    run_fail <= bist_fail;
  end

endmodule
