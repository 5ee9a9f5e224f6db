// FP32 to 16.16 fixed point, rounded toward minus infinity and saturated.
module fp32_to_fixed (
  input  logic [31:0] value,
  output logic [31:0] fixed
);

  logic        sign;
  logic [7:0]  exponent;
  logic        not_a_number;
  logic        flushed;       // zero or denormal
  logic        saturate;
  logic        in_range;
  logic        underflow;
  logic [24:0] significand;
  logic [31:0] aligned;
  logic [4:0]  shift;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign not_a_number = (exponent == 8'd255) && (value[22:0] != '0);
  assign flushed = exponent == 8'd0;

  // EXPONENT RANGES
  // Exponent 141 puts the leading one at bit 30, and below 110 no integer bit is left.
  assign saturate = (exponent >= 8'd142) & !not_a_number;
  assign in_range = (exponent >= 8'd110) & (exponent <= 8'd141);
  assign underflow = !flushed & (exponent < 8'd110);

  // ALIGNMENT
  // The significand is negated before the arithmetic shift, so the bits shifted
  // out round a negative value down as floor() requires.
  assign significand = sign ? -{2'b01, value[22:0]} : {2'b01, value[22:0]};
  assign aligned = {significand, 7'b0};
  assign shift = 5'd13 - exponent[4:0];

  always_comb begin
    if (in_range)
      fixed = signed'(aligned) >>> shift;
    else if (saturate)
      fixed = {sign, {31{!sign}}};
    else if (underflow)
      fixed = {32{sign}};
    else
      fixed = '0;
  end

endmodule
