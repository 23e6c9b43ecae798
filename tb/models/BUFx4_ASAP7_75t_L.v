// Behavioural model of the ASAP7 buffer, for simulators without the kit models

module BUFx4_ASAP7_75t_L (Y, A);
  output Y;
  input  A;

  assign Y = A;

endmodule
