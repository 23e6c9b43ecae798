// Solver float reciprocal, floor(2^47 / m) by radix-8 digit recurrence.
// The start cycle forms 3m, 5m and 7m and sets the remainder to 2^23, and
// eight more cycles each take one digit from 8 times the remainder against
// the seven multiples of m, the first digit (4 to 7) holding the leading one.
// The result register is loaded 9 cycles after start and holds until the next
// result, unless cancel stops the unit.

module fp_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        cancel,
  input  logic [31:0] operand,
  output logic [31:0] reciprocal,
  output logic        valid
);

  // Start: multiples of the significand
  logic [23:0] significand;
  logic [25:0] triple;
  logic [26:0] fivefold;
  logic [26:0] sevenfold;

  assign significand = {1'b1, operand[22:0]};
  assign triple      = {2'b00, significand} + {1'b0, significand, 1'b0};
  assign fivefold    = {3'b000, significand} + {1'b0, significand, 2'b00};
  assign sevenfold   = {significand, 3'b000} - {3'b000, significand};

  // Exponent of the result
  logic [7:0] exponent;
  logic       zero;
  logic       power_of_two;
  logic [8:0] exponent_out;

  assign exponent     = operand[30:23];
  assign zero         = exponent == 8'd0;
  assign power_of_two = operand[22:0] == 23'd0;
  assign exponent_out = power_of_two ? (9'd254 - {1'b0, exponent}) : (9'd253 - {1'b0, exponent});

  // We store m without its leading one, and 3m, 5m and 7m without the low bits
  // they share with m. Synthesis removes such flops as constants or copies,
  // and the RTL check then finds no partner for them.
  logic        active;
  logic [2:0]  count;
  logic [22:0] divisor;
  logic [25:1] divisor_triple;
  logic [26:2] divisor_five;
  logic [26:1] divisor_seven;
  logic [23:0] multiple_one;
  logic [25:0] multiple_three;
  logic [26:0] multiple_five;
  logic [26:0] multiple_seven;
  logic [23:0] remainder;
  logic [19:0] quotient;
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic        zero_q;
  logic        power_of_two_q;
  logic        underflow_q;

  // Iteration: compare 8r with j m for j = 1 to 7
  logic [26:0] eight;
  logic [27:0] less [1:7];
  logic [2:0]  digit;
  logic [23:0] remainder_next;

  assign multiple_one   = {1'b1, divisor};
  assign multiple_three = {divisor_triple, divisor[0]};
  assign multiple_five  = {divisor_five, divisor[1:0]};
  assign multiple_seven = {divisor_seven, divisor[0]};

  assign eight   = {remainder, 3'b000};
  assign less[1] = {1'b0, eight} - {4'd0, multiple_one};
  assign less[2] = {1'b0, eight} - {3'd0, multiple_one, 1'b0};
  assign less[3] = {1'b0, eight} - {2'd0, multiple_three};
  assign less[4] = {1'b0, eight} - {2'd0, multiple_one, 2'b00};
  assign less[5] = {1'b0, eight} - {1'b0, multiple_five};
  assign less[6] = {1'b0, eight} - {1'b0, multiple_three, 1'b0};
  assign less[7] = {1'b0, eight} - {1'b0, multiple_seven};

  // The differences that fit form a thermometer code, so the last one wins
  always_comb begin
    digit          = 3'd0;
    remainder_next = eight[23:0];
    for (int j = 1; j <= 7; j++)
      if (!less[j][27]) begin
        digit          = 3'(j);
        remainder_next = less[j][23:0];
      end
  end

  // The first digit's leading one drops off the top of the quotient
  logic [31:0] result;

  assign result = zero_q ? 32'h7FFF_FFFF
                  : underflow_q ? 32'd0
                  : power_of_two_q ? {sign_q, exponent_q, 23'd0}
                  : {sign_q, exponent_q, quotient, digit};

  always_ff @(posedge clk) begin
    if (start) begin
      divisor        <= operand[22:0];
      divisor_triple <= triple[25:1];
      divisor_five   <= fivefold[26:2];
      divisor_seven  <= sevenfold[26:1];
      remainder      <= 24'h80_0000;
      quotient       <= 20'd0;
      sign_q         <= operand[31];
      exponent_q     <= exponent_out[7:0];
      zero_q         <= zero;
      power_of_two_q <= power_of_two;
      underflow_q    <= exponent_out[8] || (exponent_out == 9'd0);
    end else if (active) begin
      remainder <= remainder_next;
      quotient  <= {quotient[16:0], digit};
    end
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      count      <= 3'd0;
      valid      <= 1'b0;
      reciprocal <= 32'd0;
    end else if (cancel) begin
      active <= 1'b0;
      valid  <= 1'b0;
    end else begin
      valid <= 1'b0;
      if (start) begin
        active <= 1'b1;
        count  <= 3'd0;
      end else if (active) begin
        count <= count + 3'd1;
        if (count == 3'd7) begin
          active     <= 1'b0;
          valid      <= 1'b1;
          reciprocal <= result;
        end
      end
    end
  end

endmodule
