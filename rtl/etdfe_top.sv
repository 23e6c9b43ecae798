// FUYUE-ETDFE top level: two transmit chains, the least-squares engine, the register file and the clocking

module etdfe_top #(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Chain 0
  input  logic [11:0] ch0_in_i,
  input  logic [11:0] ch0_in_q,
  input  logic        ch0_in_valid,
  input  logic        ch0_in_slot,
  output logic [11:0] ch0_out_i,
  output logic [11:0] ch0_out_q,
  output logic        ch0_out_valid,
  output logic [11:0] ch0_env_supply,
  output logic        ch0_env_valid,
  input  logic [11:0] ch0_obs_i,
  input  logic [11:0] ch0_obs_q,
  input  logic        ch0_obs_valid,

  // Chain 1
  input  logic [11:0] ch1_in_i,
  input  logic [11:0] ch1_in_q,
  input  logic        ch1_in_valid,
  input  logic        ch1_in_slot,
  output logic [11:0] ch1_out_i,
  output logic [11:0] ch1_out_q,
  output logic        ch1_out_valid,
  output logic [11:0] ch1_env_supply,
  output logic        ch1_env_valid,
  input  logic [11:0] ch1_obs_i,
  input  logic [11:0] ch1_obs_q,
  input  logic        ch1_obs_valid,

  // AXI4-Lite
  output logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // Resets and the AXI clock
  logic divider_clear;
  logic core_reset;
  logic core_reset_n;
  logic core_in_reset;
  logic axi_reset;
  logic regs_at_reset;
  logic divided_clk;
  logic axi_clk;

  reset_ctrl u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (s_axi_aresetn),
    .regs_at_reset(regs_at_reset),
    .divider_clear(divider_clear),
    .core_reset   (core_reset),
    .core_reset_n (core_reset_n),
    .core_in_reset(core_in_reset),
    .axi_reset    (axi_reset)
  );

  clock_divider u_divider (
    .clk    (core_clk),
    .clear  (divider_clear),
    .clk_div(divided_clk)
  );

  clock_mux u_clock_mux (
    .clk_func   (divided_clk),
    .clk_test   (core_clk),
    .select_test(test_mode),
    .clk_out    (axi_clk)
  );

  assign s_axi_aclk = axi_clk;

  // Settings from the register file
  logic [2:0]  cfg_offset [0:1];
  logic [11:0] cfg_floor [0:1];
  logic [15:0] cfg_scale [0:1];
  logic [11:0] cfg_supply_offset [0:1];
  logic [7:0]  cfg_fraction [0:1];
  logic [3:0]  cfg_loop_delay [0:1];
  logic [15:0] cfg_decimation [0:1];
  logic [2:0]  cfg_enable [0:1];
  logic [15:0] cfg_gain_inv [0:1];
  logic [2:0]  cfg_forget [0:1];
  logic [31:0] cfg_ridge [0:1];
  logic [31:0] cfg_pivot_min [0:1];

  // Engine commands, memory access and status
  logic [1:0]  cmd_capture;
  logic [1:0]  cmd_swap;
  logic [1:0]  cmd_cancel;
  logic [9:0]  events_clear;
  logic        events_clear_strobe;
  logic        mem_req;
  logic        mem_write;
  logic        mem_chain;
  logic        mem_capture;
  logic [9:0]  mem_index;
  logic        mem_word;
  logic [31:0] mem_wdata;
  logic        mem_ack;
  logic [1:0]  mem_resp;
  logic [31:0] mem_rdata;
  logic [4:0]  events [0:1];
  logic [2:0]  state [0:1];
  logic [1:0]  set_valid;
  logic [1:0]  active_set;
  logic [8:0]  capture_count [0:1];
  logic [15:0] refit_cycles [0:1];
  logic [15:0] point_cycles [0:1];
  logic [15:0] swap_count [0:1];
  logic [15:0] pass_count [0:1];

  // Engine to chain memory ports
  logic        mem_wr0_valid [0:1];
  logic [1:0]  mem_wr0_bank [0:1];
  logic [7:0]  mem_wr0_addr [0:1];
  logic [33:0] mem_wr0_data [0:1];
  logic        mem_wr1_valid [0:1];
  logic [1:0]  mem_wr1_bank [0:1];
  logic [7:0]  mem_wr1_addr [0:1];
  logic [33:0] mem_wr1_data [0:1];
  logic        mem_rd_valid [0:1];
  logic        mem_rd_capture [0:1];
  logic [1:0]  mem_rd_bank [0:1];
  logic [7:0]  mem_rd_addr [0:1];
  logic        mem_rd_done [0:1];
  logic [63:0] mem_rd_data [0:1];
  logic        mem_cap_start [0:1];
  logic        mem_cap_stop [0:1];
  logic        mem_cap_valid [0:1];
  logic        mem_cap_done [0:1];
  logic        mem_swap_req [0:1];
  logic        mem_swap_commit [0:1];
  logic        mem_swap_done [0:1];
  logic        mem_set_valid [0:1];
  logic        mem_active_set [0:1];

  // Register file
  axi_regs #(
    .LANES(LANES)
  ) u_regs (
    .axi_clk              (axi_clk),
    .axi_reset            (axi_reset),
    .core_in_reset        (core_in_reset),
    .scan_en              (scan_en),
    .regs_at_reset        (regs_at_reset),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .cfg_offset_ch0       (cfg_offset[0]),
    .cfg_floor_ch0        (cfg_floor[0]),
    .cfg_scale_ch0        (cfg_scale[0]),
    .cfg_supply_offset_ch0(cfg_supply_offset[0]),
    .cfg_fraction_ch0     (cfg_fraction[0]),
    .cfg_loop_delay_ch0   (cfg_loop_delay[0]),
    .cfg_decimation_ch0   (cfg_decimation[0]),
    .cfg_offset_ch1       (cfg_offset[1]),
    .cfg_floor_ch1        (cfg_floor[1]),
    .cfg_scale_ch1        (cfg_scale[1]),
    .cfg_supply_offset_ch1(cfg_supply_offset[1]),
    .cfg_fraction_ch1     (cfg_fraction[1]),
    .cfg_loop_delay_ch1   (cfg_loop_delay[1]),
    .cfg_decimation_ch1   (cfg_decimation[1]),
    .cfg_enable_ch0       (cfg_enable[0]),
    .cfg_gain_inv_ch0     (cfg_gain_inv[0]),
    .cfg_forget_ch0       (cfg_forget[0]),
    .cfg_ridge_ch0        (cfg_ridge[0]),
    .cfg_pivot_min_ch0    (cfg_pivot_min[0]),
    .cfg_enable_ch1       (cfg_enable[1]),
    .cfg_gain_inv_ch1     (cfg_gain_inv[1]),
    .cfg_forget_ch1       (cfg_forget[1]),
    .cfg_ridge_ch1        (cfg_ridge[1]),
    .cfg_pivot_min_ch1    (cfg_pivot_min[1]),
    .cmd_capture          (cmd_capture),
    .cmd_swap             (cmd_swap),
    .cmd_cancel           (cmd_cancel),
    .events_clear         (events_clear),
    .events_clear_strobe  (events_clear_strobe),
    .mem_req              (mem_req),
    .mem_write            (mem_write),
    .mem_chain            (mem_chain),
    .mem_capture          (mem_capture),
    .mem_index            (mem_index),
    .mem_word             (mem_word),
    .mem_wdata            (mem_wdata),
    .mem_ack              (mem_ack),
    .mem_resp             (mem_resp),
    .mem_rdata            (mem_rdata),
    .events_ch0           (events[0]),
    .events_ch1           (events[1]),
    .state_ch0            (state[0]),
    .state_ch1            (state[1]),
    .set_valid            (set_valid),
    .active_set           (active_set),
    .capture_count_ch0    (capture_count[0]),
    .refit_cycles_ch0     (refit_cycles[0]),
    .point_cycles_ch0     (point_cycles[0]),
    .swap_count_ch0       (swap_count[0]),
    .pass_count_ch0       (pass_count[0]),
    .capture_count_ch1    (capture_count[1]),
    .refit_cycles_ch1     (refit_cycles[1]),
    .point_cycles_ch1     (point_cycles[1]),
    .swap_count_ch1       (swap_count[1]),
    .pass_count_ch1       (pass_count[1])
  );

  // Least-squares engine
  ls_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk                (core_clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .cmd_capture        (cmd_capture),
    .cmd_swap           (cmd_swap),
    .cmd_cancel         (cmd_cancel),
    .events_clear       (events_clear),
    .events_clear_strobe(events_clear_strobe),
    .cfg_enable_ch0     (cfg_enable[0]),
    .cfg_enable_ch1     (cfg_enable[1]),
    .cfg_gain_inv_ch0   (cfg_gain_inv[0]),
    .cfg_forget_ch0     (cfg_forget[0]),
    .cfg_ridge_ch0      (cfg_ridge[0]),
    .cfg_pivot_min_ch0  (cfg_pivot_min[0]),
    .cfg_gain_inv_ch1   (cfg_gain_inv[1]),
    .cfg_forget_ch1     (cfg_forget[1]),
    .cfg_ridge_ch1      (cfg_ridge[1]),
    .cfg_pivot_min_ch1  (cfg_pivot_min[1]),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_chain          (mem_chain),
    .mem_capture        (mem_capture),
    .mem_index          (mem_index),
    .mem_word           (mem_word),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_resp           (mem_resp),
    .mem_rdata          (mem_rdata),
    .events_ch0         (events[0]),
    .events_ch1         (events[1]),
    .state_ch0          (state[0]),
    .state_ch1          (state[1]),
    .set_valid          (set_valid),
    .active_set         (active_set),
    .capture_count_ch0  (capture_count[0]),
    .refit_cycles_ch0   (refit_cycles[0]),
    .point_cycles_ch0   (point_cycles[0]),
    .swap_count_ch0     (swap_count[0]),
    .pass_count_ch0     (pass_count[0]),
    .capture_count_ch1  (capture_count[1]),
    .refit_cycles_ch1   (refit_cycles[1]),
    .point_cycles_ch1   (point_cycles[1]),
    .swap_count_ch1     (swap_count[1]),
    .pass_count_ch1     (pass_count[1]),
    .ch0_mem_wr0_valid  (mem_wr0_valid[0]),
    .ch0_mem_wr0_bank   (mem_wr0_bank[0]),
    .ch0_mem_wr0_addr   (mem_wr0_addr[0]),
    .ch0_mem_wr0_data   (mem_wr0_data[0]),
    .ch0_mem_wr1_valid  (mem_wr1_valid[0]),
    .ch0_mem_wr1_bank   (mem_wr1_bank[0]),
    .ch0_mem_wr1_addr   (mem_wr1_addr[0]),
    .ch0_mem_wr1_data   (mem_wr1_data[0]),
    .ch0_mem_rd_valid   (mem_rd_valid[0]),
    .ch0_mem_rd_capture (mem_rd_capture[0]),
    .ch0_mem_rd_bank    (mem_rd_bank[0]),
    .ch0_mem_rd_addr    (mem_rd_addr[0]),
    .ch0_mem_rd_done    (mem_rd_done[0]),
    .ch0_mem_rd_data    (mem_rd_data[0]),
    .ch0_mem_cap_start  (mem_cap_start[0]),
    .ch0_mem_cap_stop   (mem_cap_stop[0]),
    .ch0_mem_cap_valid  (mem_cap_valid[0]),
    .ch0_mem_cap_done   (mem_cap_done[0]),
    .ch0_mem_swap_req   (mem_swap_req[0]),
    .ch0_mem_swap_commit(mem_swap_commit[0]),
    .ch0_mem_swap_done  (mem_swap_done[0]),
    .ch0_mem_set_valid  (mem_set_valid[0]),
    .ch0_mem_active_set (mem_active_set[0]),
    .ch1_mem_wr0_valid  (mem_wr0_valid[1]),
    .ch1_mem_wr0_bank   (mem_wr0_bank[1]),
    .ch1_mem_wr0_addr   (mem_wr0_addr[1]),
    .ch1_mem_wr0_data   (mem_wr0_data[1]),
    .ch1_mem_wr1_valid  (mem_wr1_valid[1]),
    .ch1_mem_wr1_bank   (mem_wr1_bank[1]),
    .ch1_mem_wr1_addr   (mem_wr1_addr[1]),
    .ch1_mem_wr1_data   (mem_wr1_data[1]),
    .ch1_mem_rd_valid   (mem_rd_valid[1]),
    .ch1_mem_rd_capture (mem_rd_capture[1]),
    .ch1_mem_rd_bank    (mem_rd_bank[1]),
    .ch1_mem_rd_addr    (mem_rd_addr[1]),
    .ch1_mem_rd_done    (mem_rd_done[1]),
    .ch1_mem_rd_data    (mem_rd_data[1]),
    .ch1_mem_cap_start  (mem_cap_start[1]),
    .ch1_mem_cap_stop   (mem_cap_stop[1]),
    .ch1_mem_cap_valid  (mem_cap_valid[1]),
    .ch1_mem_cap_done   (mem_cap_done[1]),
    .ch1_mem_swap_req   (mem_swap_req[1]),
    .ch1_mem_swap_commit(mem_swap_commit[1]),
    .ch1_mem_swap_done  (mem_swap_done[1]),
    .ch1_mem_set_valid  (mem_set_valid[1]),
    .ch1_mem_active_set (mem_active_set[1])
  );

  // Transmit chains
  etdfe_chain u_chain0 (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .in_i             (ch0_in_i),
    .in_q             (ch0_in_q),
    .in_valid         (ch0_in_valid),
    .in_slot          (ch0_in_slot),
    .out_i            (ch0_out_i),
    .out_q            (ch0_out_q),
    .out_valid        (ch0_out_valid),
    .env_supply       (ch0_env_supply),
    .env_valid        (ch0_env_valid),
    .obs_i            (ch0_obs_i),
    .obs_q            (ch0_obs_q),
    .obs_valid        (ch0_obs_valid),
    .cfg_offset       (cfg_offset[0]),
    .cfg_floor        (cfg_floor[0]),
    .cfg_scale        (cfg_scale[0]),
    .cfg_supply_offset(cfg_supply_offset[0]),
    .cfg_fraction     (cfg_fraction[0]),
    .cfg_loop_delay   (cfg_loop_delay[0]),
    .cfg_decimation   (cfg_decimation[0]),
    .mem_wr0_valid    (mem_wr0_valid[0]),
    .mem_wr0_bank     (mem_wr0_bank[0]),
    .mem_wr0_addr     (mem_wr0_addr[0]),
    .mem_wr0_data     (mem_wr0_data[0]),
    .mem_wr1_valid    (mem_wr1_valid[0]),
    .mem_wr1_bank     (mem_wr1_bank[0]),
    .mem_wr1_addr     (mem_wr1_addr[0]),
    .mem_wr1_data     (mem_wr1_data[0]),
    .mem_rd_valid     (mem_rd_valid[0]),
    .mem_rd_capture   (mem_rd_capture[0]),
    .mem_rd_bank      (mem_rd_bank[0]),
    .mem_rd_addr      (mem_rd_addr[0]),
    .mem_rd_done      (mem_rd_done[0]),
    .mem_rd_data      (mem_rd_data[0]),
    .mem_cap_start    (mem_cap_start[0]),
    .mem_cap_stop     (mem_cap_stop[0]),
    .mem_cap_valid    (mem_cap_valid[0]),
    .mem_cap_done     (mem_cap_done[0]),
    .mem_swap_req     (mem_swap_req[0]),
    .mem_swap_commit  (mem_swap_commit[0]),
    .mem_swap_done    (mem_swap_done[0]),
    .mem_set_valid    (mem_set_valid[0]),
    .mem_active_set   (mem_active_set[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  etdfe_chain u_chain1 (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .in_i             (ch1_in_i),
    .in_q             (ch1_in_q),
    .in_valid         (ch1_in_valid),
    .in_slot          (ch1_in_slot),
    .out_i            (ch1_out_i),
    .out_q            (ch1_out_q),
    .out_valid        (ch1_out_valid),
    .env_supply       (ch1_env_supply),
    .env_valid        (ch1_env_valid),
    .obs_i            (ch1_obs_i),
    .obs_q            (ch1_obs_q),
    .obs_valid        (ch1_obs_valid),
    .cfg_offset       (cfg_offset[1]),
    .cfg_floor        (cfg_floor[1]),
    .cfg_scale        (cfg_scale[1]),
    .cfg_supply_offset(cfg_supply_offset[1]),
    .cfg_fraction     (cfg_fraction[1]),
    .cfg_loop_delay   (cfg_loop_delay[1]),
    .cfg_decimation   (cfg_decimation[1]),
    .mem_wr0_valid    (mem_wr0_valid[1]),
    .mem_wr0_bank     (mem_wr0_bank[1]),
    .mem_wr0_addr     (mem_wr0_addr[1]),
    .mem_wr0_data     (mem_wr0_data[1]),
    .mem_wr1_valid    (mem_wr1_valid[1]),
    .mem_wr1_bank     (mem_wr1_bank[1]),
    .mem_wr1_addr     (mem_wr1_addr[1]),
    .mem_wr1_data     (mem_wr1_data[1]),
    .mem_rd_valid     (mem_rd_valid[1]),
    .mem_rd_capture   (mem_rd_capture[1]),
    .mem_rd_bank      (mem_rd_bank[1]),
    .mem_rd_addr      (mem_rd_addr[1]),
    .mem_rd_done      (mem_rd_done[1]),
    .mem_rd_data      (mem_rd_data[1]),
    .mem_cap_start    (mem_cap_start[1]),
    .mem_cap_stop     (mem_cap_stop[1]),
    .mem_cap_valid    (mem_cap_valid[1]),
    .mem_cap_done     (mem_cap_done[1]),
    .mem_swap_req     (mem_swap_req[1]),
    .mem_swap_commit  (mem_swap_commit[1]),
    .mem_swap_done    (mem_swap_done[1]),
    .mem_set_valid    (mem_set_valid[1]),
    .mem_active_set   (mem_active_set[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  // The top's own chains are stitched in the flow
  assign scan_out[31:16] = 16'd0;

endmodule
