// Envelope of the input sample by a vectoring CORDIC, I/Q and flags carried alongside
//
// Stage 1 takes |I| and runs iteration 0, stages 2 to 5 run two iterations each, and
// stage 6 finishes iterations 9 to 11 on the narrow y path while it starts the gain
// correction x9 * 39797 in carry-save form. Stage 7 adds the correction of the last
// three x updates and rounds. Past iteration 8, y stays within +-150 for every input, so
// each of those x updates adds exactly one when y is negative and nothing otherwise.

module cordic_vector (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_valid,
  input  logic        in_slot,
  input  logic        in_marker,
  output logic [11:0] envelope,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_valid,
  output logic        out_slot,
  output logic        out_marker
);

  localparam logic [31:0] CORRECTION = 32'd39797;
  localparam logic [31:0] HALF = 32'd131072;

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
  } vector_t;

  // y after the iteration is kept to y_width bits. Every input keeps y within that
  // range (-8192 to 8188 after iteration 0, down to -75 to 74 after iteration 8), so
  // the short adders give the exact value and its sign, and x stays below 2^15.
  function automatic vector_t iterate(vector_t value, int shift, int y_width);
    vector_t result;
    if (!value.y[15]) begin
      result.x = value.x + (value.y >>> shift);
      result.y = value.y - (value.x >>> shift);
    end else begin
      result.x = value.x - (value.y >>> shift);
      result.y = value.y + (value.x >>> shift);
    end
    result.x[15] = 1'b0;
    result.y = $signed(result.y << (16 - y_width)) >>> (16 - y_width);
    return result;
  endfunction

  // Sample carried alongside
  logic [11:0] carry_i [1:7];
  logic [11:0] carry_q [1:7];
  logic [2:0]  carry_flags [1:7];

  always_ff @(posedge clk) begin
    carry_i[1] <= in_i;
    carry_q[1] <= in_q;
    for (int s = 2; s <= 7; s++) begin
      carry_i[s] <= carry_i[s-1];
      carry_q[s] <= carry_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 7; s++)
        carry_flags[s] <= '0;
    end else begin
      carry_flags[1] <= {in_marker, in_slot, in_valid};
      for (int s = 2; s <= 7; s++)
        carry_flags[s] <= carry_flags[s-1];
    end
  end

  // Stage 1: |I| and iteration 0
  logic [12:0] magnitude_i;
  vector_t start;
  vector_t stage1;

  assign magnitude_i = in_i[11] ? 13'(-$signed(in_i)) : {1'b0, in_i};
  assign start.x = {1'b0, magnitude_i, 2'b00};
  assign start.y = {{2{in_q[11]}}, in_q, 2'b00};

  always_ff @(posedge clk)
    stage1 <= iterate(start, 0, 14);

  // Stages 2 to 5: iterations 1 to 8
  vector_t stage2;
  vector_t stage3;
  vector_t stage4;
  vector_t stage5;

  always_ff @(posedge clk) begin
    stage2 <= iterate(iterate(stage1, 1, 14), 2, 13);
    stage3 <= iterate(iterate(stage2, 3, 12), 4, 12);
    stage4 <= iterate(iterate(stage3, 5, 11), 6, 10);
    stage5 <= iterate(iterate(stage4, 7, 9), 8, 8);
  end

  // Stage 6: y path of iterations 9 to 11
  logic               negative9;
  logic               negative10;
  logic               negative11;
  logic signed [15:0] y10;
  logic signed [15:0] y11;
  logic [5:0]         x10_high;

  assign negative9 = stage5.y[15];
  assign y10 = negative9 ? stage5.y + (stage5.x >>> 9) : stage5.y - (stage5.x >>> 9);
  assign negative10 = y10[15];
  assign x10_high = stage5.x[15:10] + 6'((negative9 && (&stage5.x[9:0])) ? 1 : 0);
  assign y11 = negative10 ? y10 + 16'(x10_high) : y10 - 16'(x10_high);
  assign negative11 = y11[15];

  // Stage 6: x9 * 39797 with 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1
  logic [31:0] x9;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [1:0]  increments;
  logic [31:0] product_sum6;
  logic [31:0] product_carry6;

  assign x9 = 32'(unsigned'(stage5.x));

  carry_save_tree #(.ROWS(8), .WIDTH(32)) u_gain_rows (
    .rows({x9 << 15, x9 << 13, (~x9) << 10, (~x9) << 7, (~x9) << 4, x9 << 2, x9,
           32'h0000_0490}),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum6 <= product_sum;
    product_carry6 <= product_carry;
    increments <= 2'(negative9) + 2'(negative10) + 2'(negative11);
  end

  // Stage 7: add the last increments and round
  logic [31:0] increment_term;
  logic [31:0] final_sum;
  logic [31:0] final_carry;
  logic [31:0] rounded;

  assign increment_term = 32'(increments) * CORRECTION + HALF;

  carry_save_tree #(.ROWS(3), .WIDTH(32)) u_final_rows (
    .rows({product_sum6, product_carry6, increment_term}),
    .sum(final_sum),
    .carry(final_carry)
  );

  assign rounded = final_sum + final_carry;

  // The envelope never exceeds 2896, so the limit at 4095 needs no logic
  always_ff @(posedge clk)
    envelope <= rounded[29:18];

  assign out_i = carry_i[7];
  assign out_q = carry_q[7];
  assign out_valid = carry_flags[7][0];
  assign out_slot = carry_flags[7][1];
  assign out_marker = carry_flags[7][2];

endmodule
