// Divide-by-2 clock with a synchronous clear

module clock_divider (
  input  logic clk,
  input  logic clear,
  output logic clk_div
);

  logic divided;

  always_ff @(posedge clk) begin
    if (clear)
      divided <= 1'b0;
    else
      divided <= ~divided;
  end

  // The generated clock is defined on this buffer's output pin, so the
  // register's name can change in synthesis without touching the SDC.
  BUFx4_ASAP7_75t_L u_clock_buffer (
    .A(divided),
    .Y(clk_div)
  );

endmodule
