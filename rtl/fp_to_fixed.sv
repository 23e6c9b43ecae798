// Solver float to 28-bit fixed point, C = trunc(c 2^20) clamped; combinational.

module fp_to_fixed (
  input  logic [31:0] value,
  output logic [27:0] fixed
);

  logic [7:0]  exponent;
  logic [7:0]  shift;
  logic [26:0] magnitude;

  assign exponent  = value[30:23];
  assign shift     = 8'd133 - exponent;
  assign magnitude = {1'b1, value[22:0], 3'b000} >> shift;

  // Exponent 134 and above is out of range, 0 is zero
  logic negative;

  assign negative = value[31];
  assign fixed    = (exponent == 8'd0) ? 28'd0
                    : (exponent >= 8'd134) ? (negative ? 28'h800_0000 : 28'h7FF_FFFF)
                    : negative ? (28'd0 - {1'b0, magnitude}) : {1'b0, magnitude};

endmodule
