// Output stage whose valid bit is held until taken but never reset.
module bad_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       out_ready,
  output logic       in_ready,
  output logic       out_valid,
  output logic [7:0] out_data
);

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      out_valid <= 1'b1;
      out_data <= in_data;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= 1'b1;
    end
  end

endmodule
