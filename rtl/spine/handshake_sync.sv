// Synchronized handshake line that counts only after it has been seen low since reset.
module handshake_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic line_in,
  output logic armed,
  output logic active
);

  logic line_synced;
  logic [1:0] settle;  // the synchronizer shows its reset value for two edges

  sync_cell u_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (line_in),
    .data_out(line_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !line_synced) begin
        armed <= 1'b1;
      end
    end
  end

  assign active = armed && line_synced;

endmodule
