// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,  // second stage
  output logic rst_out_n     // last stage
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan capture needs the pin to reach the flops directly.
  assign rst_early_n = test_mode ? rst_in_n : stage[1];
  assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];

endmodule
