// Behavioural model of the 128 x 64 single-port SRAM macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];
  string instance_path;

  initial instance_path = sram_fault_pkg::normalize($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= 64'(sram_fault_pkg::apply_faults(instance_path, int'(addr_in), 256'(memory[addr_in])));
  end

endmodule
