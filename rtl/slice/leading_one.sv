// Index of the highest set bit of a 32-bit value.
module leading_one (
  input  logic [31:0] value,
  output logic [4:0]  index,
  output logic        found
);

  // BLOCK FLAGS
  logic [3:0]  nonzero8;
  logic [7:0]  nonzero4;
  logic [15:0] nonzero2;

  for (genvar k = 0; k < 4; k++) begin : g_block8
    assign nonzero8[k] = |value[8*k +: 8];
  end

  for (genvar k = 0; k < 8; k++) begin : g_block4
    assign nonzero4[k] = |value[4*k +: 4];
  end

  for (genvar k = 0; k < 16; k++) begin : g_block2
    assign nonzero2[k] = |value[2*k +: 2];
  end

  // HALVING SELECT
  logic in_top16;
  logic in_top8;
  logic in_top4;
  logic in_top2;
  logic in_top1;

  assign in_top16 = |value[31:16];
  assign in_top8 = nonzero8[{in_top16, 1'b1}];
  assign in_top4 = nonzero4[{in_top16, in_top8, 1'b1}];
  assign in_top2 = nonzero2[{in_top16, in_top8, in_top4, 1'b1}];
  assign in_top1 = value[{in_top16, in_top8, in_top4, in_top2, 1'b1}];

  assign index = {in_top16, in_top8, in_top4, in_top2, in_top1};
  assign found = |value;

endmodule
