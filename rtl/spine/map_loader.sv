// Writes one table word from an APB load command into the selected slices.
module map_loader
  import tfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // APB COMMAND
  input  logic                 command_request,  // pclk domain
  output logic                 command_ack,
  input  logic [SLICES-1:0]    command_mask,     // pclk domain, held while requested
  input  logic [1:0]           command_target,
  input  logic [6:0]           command_address,
  input  logic [DESC_BITS-1:0] command_data,

  // BIST INTERLOCK
  input  logic                 bist_quiet,
  output logic                 idle,

  // LOAD BUS
  output logic [SLICES-1:0]    load_valid,
  output logic [1:0]           load_target,
  output logic [6:0]           load_addr,
  output logic [1:0]           load_beat,
  output logic [63:0]          load_data,
  input  logic [SLICES-1:0]    load_done
);

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_CHECK,
    LOAD_SEND,
    LOAD_WAIT,
    LOAD_ACK
  } load_state_t;

  load_state_t          state;
  logic                 request_active;
  logic                 take;
  logic [1:0]           check_count;
  logic [1:0]           beat;
  logic                 last_beat;
  logic [SLICES-1:0]    done_seen;      // spine end of the load_done links
  logic [SLICES-1:0]    pending;
  logic                 request_dropped;  // the request fell after the take

  logic                 command_clk;
  logic                 bus_clk;
  logic [SLICES-1:0]    held_mask;
  logic [1:0]           held_target;
  logic [6:0]           held_address;
  logic [DESC_BITS-1:0] held_data;

  handshake_sync u_request_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .line_in(command_request),
    .armed  (),
    .active (request_active)
  );

  assign idle = state == LOAD_IDLE;
  assign take = state == LOAD_IDLE && request_active && !command_ack && bist_quiet;
  assign last_beat = held_target != LOAD_DESCRIPTOR || beat == 2'd3;

  // COMMAND CAPTURE
  // The command is copied on the take, so an APB reset during the load cannot change it.
  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    held_mask <= command_mask;
    held_target <= command_target;
    held_address <= command_address;
    held_data <= command_data;
  end

  // SEQUENCE
  // The request must still be up three cycles after the take. An APB reset clears the
  // command registers on the same pclk edge that drops the request, and the check throws
  // away a copy that may have been taken while they changed. A request that falls later
  // belongs to an APB side that has been reset: the load is finished without an acknowledge,
  // which the next command would take as its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOAD_IDLE;
      check_count <= 2'd0;
      beat <= 2'd0;
      pending <= '0;
      done_seen <= '0;
      request_dropped <= 1'b0;
      command_ack <= 1'b0;
    end else begin
      done_seen <= load_done;

      if (state == LOAD_CHECK) begin
        request_dropped <= 1'b0;
      end else if (!request_active) begin
        request_dropped <= 1'b1;
      end

      case (state)
        LOAD_IDLE: begin
          if (take) begin
            state <= LOAD_CHECK;
            check_count <= 2'd0;
          end
        end

        LOAD_CHECK: begin
          check_count <= check_count + 2'd1;
          if (!request_active) begin
            state <= LOAD_IDLE;
          end else if (check_count == 2'd2) begin
            state <= LOAD_SEND;
            beat <= 2'd0;
          end
        end

        LOAD_SEND: begin
          beat <= beat + 2'd1;
          if (last_beat) begin
            state <= LOAD_WAIT;
            pending <= held_mask;
          end
        end

        LOAD_WAIT: begin
          pending <= pending & ~done_seen;
          if ((pending & ~done_seen) == '0) begin
            if (request_dropped) begin
              state <= LOAD_IDLE;
            end else begin
              state <= LOAD_ACK;
              command_ack <= 1'b1;
            end
          end
        end

        LOAD_ACK: begin
          if (!request_active) begin
            state <= LOAD_IDLE;
            command_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // LOAD BUS REGISTERS
  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (state == LOAD_SEND),
    .test_enable(scan_en),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    load_target <= held_target;
    load_addr <= held_address;
    load_beat <= beat;
    load_data <= held_data[64*beat +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else if (state == LOAD_SEND) begin
      load_valid <= held_mask;
    end else begin
      load_valid <= '0;
    end
  end

endmodule
