// Behavioural model of the ASAP7 integrated clock gate, for simulators without the kit models

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Transparent while CLK is low
  // verilator lint_off LATCH
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latched;

endmodule
