// Simulation model of the fakeram_256x64 macro: a write replaces the word, read data follows ce_in

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer k;

  // A write cycle also reads, and returns the old word
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1) begin
        if (^addr_in === 1'bx)
          for (k = 0; k < 256; k = k + 1)
            mem[k] <= {64{1'bx}};
        else
          mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (k = 0; k < 256; k = k + 1)
          mem[k] <= {64{1'bx}};
      end
    end else begin
      rd_out <= {64{1'bx}};
      if (ce_in !== 1'b0)
        for (k = 0; k < 256; k = k + 1)
          mem[k] <= {64{1'bx}};
    end
  end

endmodule
