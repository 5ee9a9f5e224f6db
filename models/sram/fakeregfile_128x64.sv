// Behavioural model of the 128 x 64 register file macro with one write and one read port.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  string instance_path;

  initial instance_path = sram_fault_pkg::normalize($sformatf("%m"));

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= 64'(sram_fault_pkg::apply_faults(instance_path, int'(raddr_in), 256'(memory[raddr_in])));
  end

endmodule
