// Core reset flag, held until the APB side has acknowledged it.
module reset_flag (
  input  logic clk,
  input  logic rst_n,
  input  logic flag_ack,
  output logic flag
);

  logic ack_synced;
  logic pending;
  logic raise;

  // The acknowledge synchronizer keeps running through the core reset, so the flag can
  // rise while the reset is still asserted and the handshake state is never lost.
  sync_cell u_ack_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (flag_ack),
    .data_out(ack_synced)
  );

  // A reset that finds the acknowledge still high is kept pending until it falls.
  assign raise = !ack_synced && (pending || !rst_n);

  always_ff @(posedge clk) begin
    if (raise) begin
      flag <= 1'b1;
    end else if (ack_synced && rst_n) begin
      flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    pending <= (pending || (!rst_n && !flag)) && !raise;
  end

endmodule
