// Lane-data queues in front of the filter ports, with the credits back to the slices.
module lane_output
  import tfe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // SLICE LANE LINKS
  input  logic [SLICES-1:0]                lane_valid,
  input  logic [SLICES*LANE_DATA_BITS-1:0] lane_data,
  output logic [SLICES-1:0]                lane_credit,

  // FILTER PORTS
  output logic [SLICES-1:0]                filt_valid,
  output logic [SLICES*LANE_DATA_BITS-1:0] filt_data,
  input  logic [SLICES-1:0]                filt_ready,

  output logic                             idle
);

  logic [SLICES-1:0] queue_empty;
  logic [SLICES-1:0] transfer;

  assign transfer = filt_valid & filt_ready;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    link_queue #(
      .WIDTH(LANE_DATA_BITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_valid[s]),
      .in_data   (lane_data[LANE_DATA_BITS*s +: LANE_DATA_BITS]),
      .pop       (transfer[s]),
      .head_valid(filt_valid[s]),
      .head_data (filt_data[LANE_DATA_BITS*s +: LANE_DATA_BITS]),
      .next_valid(),
      .next_data (),
      .empty     (queue_empty[s])
    );
  end

  // CREDITS AND IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= '0;
      idle <= 1'b0;
    end else begin
      lane_credit <= transfer;
      idle <= queue_empty == '1 && lane_valid == '0;
    end
  end

endmodule
