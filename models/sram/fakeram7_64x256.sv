// Behavioural model of the 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  string instance_path;

  initial instance_path = sram_fault_pkg::normalize($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= 256'(sram_fault_pkg::apply_faults(instance_path, int'(addr_in), 256'(memory[addr_in])));
  end

endmodule
