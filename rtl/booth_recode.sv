// Radix-4 Booth recoding into one-hot digit controls {negative, two, one}

module booth_recode #(
  parameter int MULTIPLIER_WIDTH  = 8,
  parameter bit MULTIPLIER_SIGNED = 1'b0,
  parameter bit NEGATE            = 1'b0,
  parameter int DIGITS = (MULTIPLIER_WIDTH + (MULTIPLIER_SIGNED ? 0 : 1) + 1) / 2
) (
  input  logic [MULTIPLIER_WIDTH-1:0] multiplier,
  output logic [3*DIGITS-1:0]         digits
);

  // Multiplier bit k, extended with its sign (or zero) above the top
  function automatic int source(int k);
    if (k < 0)
      return -1;
    if (k < MULTIPLIER_WIDTH)
      return k;
    return MULTIPLIER_SIGNED ? MULTIPLIER_WIDTH - 1 : -1;
  endfunction

  // Digit j looks at multiplier bits 2j+1, 2j and 2j-1
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    localparam int HIGH = source(2*j + 1);
    localparam int MIDDLE = source(2*j);
    localparam int LOW = source(2*j - 1);

    logic high;
    logic middle;
    logic low;

    if (HIGH < 0) begin : g_high_zero
      assign high = 1'b0;
    end else begin : g_high
      assign high = multiplier[HIGH];
    end
    if (MIDDLE < 0) begin : g_middle_zero
      assign middle = 1'b0;
    end else begin : g_middle
      assign middle = multiplier[MIDDLE];
    end
    if (LOW < 0) begin : g_low_zero
      assign low = 1'b0;
    end else begin : g_low
      assign low = multiplier[LOW];
    end

    assign digits[3*j] = middle ^ low;
    assign digits[3*j + 1] = (high & ~middle & ~low) | (~high & middle & low);
    if (NEGATE) begin : g_negated
      assign digits[3*j + 2] = ~high & (middle | low);
    end else begin : g_plain
      assign digits[3*j + 2] = high & ~(middle & low);
    end
  end

endmodule
