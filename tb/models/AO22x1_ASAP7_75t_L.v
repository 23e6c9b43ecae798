// Behavioural model of the ASAP7 AND-OR cell, for simulators without the kit models

module AO22x1_ASAP7_75t_L (Y, A1, A2, B1, B2);
  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
