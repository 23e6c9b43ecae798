// Solver float reciprocal, floor(2^47 / m) by radix-4 digit recurrence.
// The start cycle takes the first digit (2 or 3) from a comparison of m with a
// constant and forms 3m, and eleven more cycles each take one digit from the
// remainder against m, 2m and 3m. The result register is loaded 12 cycles
// after start and holds until the next result, unless cancel stops the unit.

module fp_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        cancel,
  input  logic [31:0] operand,
  output logic [31:0] reciprocal,
  output logic        valid
);

  localparam logic [23:0] THIRD = 24'd11184810;   // floor(2^25 / 3)

  // Start: first digit and multiples
  logic [23:0] significand;
  logic [25:0] triple;
  logic        first_three;
  logic [25:0] rest_two;
  logic [25:0] rest_three;
  logic [25:0] partial_sum;
  logic [25:0] partial_carry;

  assign significand = {1'b1, operand[22:0]};
  assign triple      = {2'b00, significand} + {1'b0, significand, 1'b0};
  assign first_three = significand <= THIRD;
  assign rest_two    = 26'h200_0000 - {1'b0, significand, 1'b0};

  // 2^25 - 2m - m as one carry-save step and one add
  assign partial_sum   = ~{1'b0, significand, 1'b0} ^ ~{2'b00, significand} ^ 26'h200_0002;
  assign partial_carry = {(~{significand, 1'b0} & ~{1'b0, significand})
                          | (~{significand, 1'b0} & 25'h000_0002)
                          | (~{1'b0, significand} & 25'h000_0002), 1'b0};
  assign rest_three    = partial_sum + partial_carry;

  // Exponent of the result
  logic [7:0] exponent;
  logic       zero;
  logic       power_of_two;
  logic [8:0] exponent_out;

  assign exponent     = operand[30:23];
  assign zero         = exponent == 8'd0;
  assign power_of_two = operand[22:0] == 23'd0;
  assign exponent_out = power_of_two ? (9'd254 - {1'b0, exponent}) : (9'd253 - {1'b0, exponent});

  logic        active;
  logic [3:0]  count;
  logic [23:0] divisor;
  logic [25:0] divisor_triple;
  logic [23:0] remainder;
  logic [20:0] quotient;
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic        zero_q;
  logic        power_of_two_q;
  logic        underflow_q;

  // Iteration: compare 4r with m, 2m and 3m
  logic [25:0] four;
  logic [26:0] less_one;
  logic [26:0] less_two;
  logic [26:0] less_three;
  logic [1:0]  digit;
  logic [23:0] remainder_next;

  assign four       = {remainder, 2'b00};
  assign less_one   = {1'b0, four} - {3'b000, divisor};
  assign less_two   = {1'b0, four} - {2'b00, divisor, 1'b0};
  assign less_three = {1'b0, four} - {1'b0, divisor_triple};

  logic fits_one;
  logic fits_two;
  logic fits_three;

  assign fits_one   = !less_one[26];
  assign fits_two   = !less_two[26];
  assign fits_three = !less_three[26];

  assign digit          = fits_three ? 2'd3 : (fits_two ? 2'd2 : (fits_one ? 2'd1 : 2'd0));
  assign remainder_next = fits_three ? less_three[23:0]
                          : fits_two ? less_two[23:0]
                          : fits_one ? less_one[23:0] : four[23:0];

  logic [31:0] result;

  assign result = zero_q ? 32'h7FFF_FFFF
                  : underflow_q ? 32'd0
                  : power_of_two_q ? {sign_q, exponent_q, 23'd0}
                  : {sign_q, exponent_q, quotient[20:0], digit};

  always_ff @(posedge clk) begin
    if (start) begin
      divisor        <= significand;
      divisor_triple <= triple;
      remainder      <= first_three ? rest_three[23:0] : rest_two[23:0];
      quotient       <= {19'd0, first_three ? 2'd3 : 2'd2};
      sign_q         <= operand[31];
      exponent_q     <= exponent_out[7:0];
      zero_q         <= zero;
      power_of_two_q <= power_of_two;
      underflow_q    <= exponent_out[8] || (exponent_out == 9'd0);
    end else if (active) begin
      remainder <= remainder_next;
      quotient  <= {quotient[18:0], digit};
    end
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      count      <= 4'd0;
      valid      <= 1'b0;
      reciprocal <= 32'd0;
    end else if (cancel) begin
      active <= 1'b0;
      valid  <= 1'b0;
    end else begin
      valid <= 1'b0;
      if (start) begin
        active <= 1'b1;
        count  <= 4'd0;
      end else if (active) begin
        count <= count + 4'd1;
        if (count == 4'd10) begin
          active     <= 1'b0;
          valid      <= 1'b1;
          reciprocal <= result;
        end
      end
    end
  end

endmodule
