// Radix-4 Booth partial products of a two's complement multiplicand from recoded digits

module booth_rows #(
  parameter int DIGITS             = 5,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int WIDTH              = 32
) (
  input  logic [3*DIGITS-1:0]           digits,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [DIGITS*WIDTH-1:0]       rows,
  output logic [WIDTH-1:0]              correction
);

  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;

  assign single = WIDTH'($signed(multiplicand));
  assign double = {single[WIDTH-2:0], 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic one;
    logic two;
    logic negative;
    logic [WIDTH-1:0] magnitude;

    assign one = digits[3*j];
    assign two = digits[3*j + 1];
    assign negative = digits[3*j + 2];
    assign magnitude = one ? single : (two ? double : '0);

    // Inverting before the shift leaves exactly 4^j to add back for a negative digit
    assign rows[j*WIDTH +: WIDTH] = (negative ? ~magnitude : magnitude) << (2 * j);
    if (2 * j < WIDTH) begin : g_correction
      assign correction[2*j] = negative;
    end
    if (2 * j + 1 < WIDTH) begin : g_gap
      assign correction[2*j + 1] = 1'b0;
    end
  end

  if (2 * DIGITS < WIDTH) begin : g_top
    assign correction[WIDTH-1:2*DIGITS] = '0;
  end

endmodule
