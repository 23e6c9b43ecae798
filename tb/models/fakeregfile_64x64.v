// Simulation model of the fakeregfile_64x64 macro with the pins of its LEF

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer k;

  // Read data follows ren_in by one clock, and a read of the address being written
  // in the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if (^waddr_in === 1'bx)
        for (k = 0; k < 64; k = k + 1)
          mem[k] <= {64{1'bx}};
      else
        mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (k = 0; k < 64; k = k + 1)
        mem[k] <= {64{1'bx}};
    end
  end

endmodule
