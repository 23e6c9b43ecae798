// etdfe_chain with its ports and nothing inside
module etdfe_chain (core_clk, rst_n, in_i, in_q, in_valid, in_slot, out_i, out_q, out_valid, env_supply, env_valid,
  obs_i, obs_q, obs_valid, cfg_offset, cfg_floor, cfg_scale, cfg_supply_offset, cfg_fraction, cfg_loop_delay,
  cfg_decimation, mem_wr0_valid, mem_wr0_bank, mem_wr0_addr, mem_wr0_data, mem_wr1_valid, mem_wr1_bank,
  mem_wr1_addr, mem_wr1_data, mem_rd_valid, mem_rd_capture, mem_rd_bank, mem_rd_addr, mem_rd_done, mem_rd_data,
  mem_cap_start, mem_cap_stop, mem_cap_valid, mem_cap_done, mem_swap_req, mem_swap_commit, mem_swap_done,
  mem_set_valid, mem_active_set, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input rst_n;
  input [11:0] in_i;
  input [11:0] in_q;
  input in_valid;
  input in_slot;
  output [11:0] out_i;
  output [11:0] out_q;
  output out_valid;
  output [11:0] env_supply;
  output env_valid;
  input [11:0] obs_i;
  input [11:0] obs_q;
  input obs_valid;
  input [2:0] cfg_offset;
  input [11:0] cfg_floor;
  input [15:0] cfg_scale;
  input [11:0] cfg_supply_offset;
  input [7:0] cfg_fraction;
  input [3:0] cfg_loop_delay;
  input [15:0] cfg_decimation;
  input mem_wr0_valid;
  input [1:0] mem_wr0_bank;
  input [7:0] mem_wr0_addr;
  input [33:0] mem_wr0_data;
  input mem_wr1_valid;
  input [1:0] mem_wr1_bank;
  input [7:0] mem_wr1_addr;
  input [33:0] mem_wr1_data;
  input mem_rd_valid;
  input mem_rd_capture;
  input [1:0] mem_rd_bank;
  input [7:0] mem_rd_addr;
  output mem_rd_done;
  output [63:0] mem_rd_data;
  input mem_cap_start;
  input mem_cap_stop;
  output mem_cap_valid;
  output mem_cap_done;
  input mem_swap_req;
  output mem_swap_commit;
  output mem_swap_done;
  output mem_set_valid;
  output mem_active_set;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
endmodule
