// etdfe_chain with a submodule whose definition was left out
module etdfe_chain (core_clk, rst_n, in_i, out_i);
  input core_clk;
  input rst_n;
  input [1:0] in_i;
  output [1:0] out_i;
  wire [1:0] digits;
  wire [33:0] table_word;

  DFFHQNx1_ASAP7_75t_L \in_reg[0]  (.CLK(core_clk), .D(in_i[0]), .QN(digits[0]));
  DFFHQNx1_ASAP7_75t_L \in_reg[1]  (.CLK(core_clk), .D(in_i[1]), .QN(digits[1]));
  \booth_recode  u_recode (.multiplier(digits), .digits(out_i));
  fakeram7_256x34 u_bank (.clk(core_clk), .rd_out(table_word), .addr_in(8'b0), .we_in(1'b0),
    .wd_in(34'b0), .w_mask_in(34'b0), .ce_in(rst_n));
endmodule
