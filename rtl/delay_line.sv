// Plain register delay line, optionally cleared by reset

module delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    if (RESET && rst) begin
      for (int k = 0; k < DEPTH; k++)
        stage[k] <= '0;
    end else begin
      stage[0] <= in;
      for (int k = 1; k < DEPTH; k++)
        stage[k] <= stage[k-1];
    end
  end

  assign out = stage[DEPTH-1];

endmodule
