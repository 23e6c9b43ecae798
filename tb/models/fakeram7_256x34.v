// Simulation model of the fakeram7_256x34 macro: a write replaces the word, read data follows ce_in

module fakeram7_256x34 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [33:0] wd_in,
  output reg [33:0] rd_out
);

  reg [33:0] mem [0:255];
  integer k;

  // A write cycle also reads, and returns the old word
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1) begin
        if (^addr_in === 1'bx)
          for (k = 0; k < 256; k = k + 1)
            mem[k] <= {34{1'bx}};
        else
          mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (k = 0; k < 256; k = k + 1)
          mem[k] <= {34{1'bx}};
      end
    end else begin
      rd_out <= {34{1'bx}};
      if (ce_in !== 1'b0)
        for (k = 0; k < 256; k = k + 1)
          mem[k] <= {34{1'bx}};
    end
  end

endmodule
