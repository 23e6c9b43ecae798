// Least-squares engine shared by both chains. Each chain has its own
// accumulator, because both chains can capture at full rate at once. One
// solver and one point unit serve the chains in turn, and the point unit
// writes the shadow set through lane 0 (and lane 1) of the chain's memory port,
// which AXI uses only while the chain is idle.

module ls_engine #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Commands and settings
  input  logic [1:0]   cmd_capture,
  input  logic [1:0]   cmd_swap,
  input  logic [1:0]   cmd_cancel,
  input  logic [9:0]   events_clear,
  input  logic         events_clear_strobe,
  input  logic [2:0]   cfg_enable_ch0,
  input  logic [15:0]  cfg_gain_inv_ch0,
  input  logic [2:0]   cfg_forget_ch0,
  input  logic [31:0]  cfg_ridge_ch0,
  input  logic [31:0]  cfg_pivot_min_ch0,
  input  logic [2:0]   cfg_enable_ch1,
  input  logic [15:0]  cfg_gain_inv_ch1,
  input  logic [2:0]   cfg_forget_ch1,
  input  logic [31:0]  cfg_ridge_ch1,
  input  logic [31:0]  cfg_pivot_min_ch1,

  // Memory access from the register file
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic         mem_chain,
  input  logic         mem_capture,
  input  logic [9:0]   mem_index,
  input  logic         mem_word,
  input  logic [31:0]  mem_wdata,
  output logic         mem_ack,
  output logic [1:0]   mem_resp,
  output logic [31:0]  mem_rdata,

  // Status
  output logic [4:0]   events_ch0,
  output logic [4:0]   events_ch1,
  output logic [2:0]   state_ch0,
  output logic [2:0]   state_ch1,
  output logic [1:0]   set_valid,
  output logic [1:0]   active_set,
  output logic [8:0]   capture_count_ch0,
  output logic [15:0]  refit_cycles_ch0,
  output logic [15:0]  point_cycles_ch0,
  output logic [15:0]  swap_count_ch0,
  output logic [15:0]  pass_count_ch0,
  output logic [8:0]   capture_count_ch1,
  output logic [15:0]  refit_cycles_ch1,
  output logic [15:0]  point_cycles_ch1,
  output logic [15:0]  swap_count_ch1,
  output logic [15:0]  pass_count_ch1,

  // Chain 0 memory port
  output logic         ch0_mem_wr0_valid,
  output logic [1:0]   ch0_mem_wr0_bank,
  output logic [7:0]   ch0_mem_wr0_addr,
  output logic [33:0]  ch0_mem_wr0_data,
  output logic         ch0_mem_wr1_valid,
  output logic [1:0]   ch0_mem_wr1_bank,
  output logic [7:0]   ch0_mem_wr1_addr,
  output logic [33:0]  ch0_mem_wr1_data,
  output logic         ch0_mem_rd_valid,
  output logic         ch0_mem_rd_capture,
  output logic [1:0]   ch0_mem_rd_bank,
  output logic [7:0]   ch0_mem_rd_addr,
  input  logic         ch0_mem_rd_done,
  input  logic [63:0]  ch0_mem_rd_data,
  output logic         ch0_mem_cap_start,
  output logic         ch0_mem_cap_stop,
  input  logic         ch0_mem_cap_valid,
  input  logic         ch0_mem_cap_done,
  output logic         ch0_mem_swap_req,
  input  logic         ch0_mem_swap_commit,
  input  logic         ch0_mem_swap_done,
  input  logic         ch0_mem_set_valid,
  input  logic         ch0_mem_active_set,

  // Chain 1 memory port
  output logic         ch1_mem_wr0_valid,
  output logic [1:0]   ch1_mem_wr0_bank,
  output logic [7:0]   ch1_mem_wr0_addr,
  output logic [33:0]  ch1_mem_wr0_data,
  output logic         ch1_mem_wr1_valid,
  output logic [1:0]   ch1_mem_wr1_bank,
  output logic [7:0]   ch1_mem_wr1_addr,
  output logic [33:0]  ch1_mem_wr1_data,
  output logic         ch1_mem_rd_valid,
  output logic         ch1_mem_rd_capture,
  output logic [1:0]   ch1_mem_rd_bank,
  output logic [7:0]   ch1_mem_rd_addr,
  input  logic         ch1_mem_rd_done,
  input  logic [63:0]  ch1_mem_rd_data,
  output logic         ch1_mem_cap_start,
  output logic         ch1_mem_cap_stop,
  input  logic         ch1_mem_cap_valid,
  input  logic         ch1_mem_cap_done,
  output logic         ch1_mem_swap_req,
  input  logic         ch1_mem_swap_commit,
  input  logic         ch1_mem_swap_done,
  input  logic         ch1_mem_set_valid,
  input  logic         ch1_mem_active_set
);

  // Control
  logic [1:0]   cap_start;
  logic [1:0]   cap_stop;
  logic [1:0]   swap_req;
  logic [1:0]   pair_valid;
  logic [1:0]   scale;
  logic [1:0]   accumulator_busy;
  logic [1:0]   solve_busy;
  logic [1:0]   access_busy;
  logic         solver_start;
  logic         solver_chain;
  logic         solver_partial;
  logic         solver_done;
  logic         solver_low_pivot;
  logic         points_request;
  logic         points_chain;
  logic         points_final;
  logic         points_accept;
  logic         points_coef_busy;
  logic         write_valid;
  logic         write_chain;
  logic         write_first;
  logic         write_last;
  logic [7:0]   write_addr;
  logic [2*LANES-1:0]  write_bank;
  logic [34*LANES-1:0] write_data;
  logic [5:0]   state;
  logic [9:0]   events;
  logic [17:0]  capture_count;
  logic [31:0]  refit_cycles;
  logic [31:0]  point_cycles;
  logic [31:0]  swap_count;
  logic [31:0]  pass_count;

  ls_control u_control (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cmd_capture        (cmd_capture),
    .cmd_swap           (cmd_swap),
    .cmd_cancel         (cmd_cancel),
    .events_clear       (events_clear),
    .events_clear_strobe(events_clear_strobe),
    .cfg_enable_ch0     (cfg_enable_ch0),
    .cfg_enable_ch1     (cfg_enable_ch1),
    .cap_valid          ({ch1_mem_cap_valid, ch0_mem_cap_valid}),
    .cap_done           ({ch1_mem_cap_done, ch0_mem_cap_done}),
    .swap_commit        ({ch1_mem_swap_commit, ch0_mem_swap_commit}),
    .swap_done          ({ch1_mem_swap_done, ch0_mem_swap_done}),
    .cap_start          (cap_start),
    .cap_stop           (cap_stop),
    .swap_req           (swap_req),
    .pair_valid         (pair_valid),
    .scale              (scale),
    .accumulator_busy   (accumulator_busy),
    .solve_busy         (solve_busy),
    .access_busy        (access_busy),
    .solver_start       (solver_start),
    .solver_chain       (solver_chain),
    .solver_partial     (solver_partial),
    .solver_done        (solver_done),
    .solver_low_pivot   (solver_low_pivot),
    .points_request     (points_request),
    .points_chain       (points_chain),
    .points_final       (points_final),
    .points_accept      (points_accept),
    .points_coef_busy   (points_coef_busy),
    .write_valid        (write_valid),
    .write_chain        (write_chain),
    .write_first        (write_first),
    .write_last         (write_last),
    .state              (state),
    .events             (events),
    .capture_count      (capture_count),
    .refit_cycles       (refit_cycles),
    .point_cycles       (point_cycles),
    .swap_count         (swap_count),
    .pass_count         (pass_count)
  );

  assign state_ch0 = state[2:0];
  assign state_ch1 = state[5:3];
  assign events_ch0 = events[4:0];
  assign events_ch1 = events[9:5];
  assign capture_count_ch0 = capture_count[8:0];
  assign capture_count_ch1 = capture_count[17:9];
  assign refit_cycles_ch0 = refit_cycles[15:0];
  assign refit_cycles_ch1 = refit_cycles[31:16];
  assign point_cycles_ch0 = point_cycles[15:0];
  assign point_cycles_ch1 = point_cycles[31:16];
  assign swap_count_ch0 = swap_count[15:0];
  assign swap_count_ch1 = swap_count[31:16];
  assign pass_count_ch0 = pass_count[15:0];
  assign pass_count_ch1 = pass_count[31:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 2'd0;
      active_set <= 2'd0;
    end else begin
      set_valid <= {ch1_mem_set_valid, ch0_mem_set_valid};
      active_set <= {ch1_mem_active_set, ch0_mem_active_set};
    end
  end

  // Accumulators; the forgetting shift is sampled when the scale starts
  logic [21*40-1:0] moments [2];
  logic [16*40-1:0] rhs [2];

  ls_accumulator u_accumulator0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pair_valid  (pair_valid[0]),
    .pair        (ch0_mem_rd_data),
    .gain_inv    (cfg_gain_inv_ch0),
    .forget_shift(cfg_forget_ch0),
    .scale       (scale[0]),
    .busy        (accumulator_busy[0]),
    .solve_busy  (solve_busy[0]),
    .moments     (moments[0]),
    .rhs         (rhs[0])
  );

  ls_accumulator u_accumulator1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pair_valid  (pair_valid[1]),
    .pair        (ch1_mem_rd_data),
    .gain_inv    (cfg_gain_inv_ch1),
    .forget_shift(cfg_forget_ch1),
    .scale       (scale[1]),
    .busy        (accumulator_busy[1]),
    .solve_busy  (solve_busy[1]),
    .moments     (moments[1]),
    .rhs         (rhs[1])
  );

  // Solver, fed by the chain it was started for
  logic [16*28-1:0] coef;

  ls_solver u_solver (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (solver_start),
    .moments  (solver_chain ? moments[1] : moments[0]),
    .rhs      (solver_chain ? rhs[1] : rhs[0]),
    .ridge    (solver_chain ? cfg_ridge_ch1 : cfg_ridge_ch0),
    .pivot_min(solver_chain ? cfg_pivot_min_ch1 : cfg_pivot_min_ch0),
    .busy     (),
    .partial  (solver_partial),
    .done     (solver_done),
    .low_pivot(solver_low_pivot),
    .coef     (coef)
  );

  // Point pass
  ls_points #(.LANES(LANES)) u_points (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .coef         (coef),
    .request      (points_request),
    .request_chain(points_chain),
    .coef_final   (points_final),
    .accept       (points_accept),
    .coef_busy    (points_coef_busy),
    .write_valid  (write_valid),
    .write_chain  (write_chain),
    .write_first  (write_first),
    .write_last   (write_last),
    .write_addr   (write_addr),
    .write_bank   (write_bank),
    .write_data   (write_data)
  );

  // AXI memory access
  logic [1:0]  access_read;
  logic        access_read_capture;
  logic [1:0]  access_read_bank;
  logic [7:0]  access_read_addr;
  logic [1:0]  access_write;
  logic [1:0]  access_write_bank;
  logic [7:0]  access_write_addr;
  logic [33:0] access_write_data;

  ls_memory_access u_memory_access (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_chain   (mem_chain),
    .mem_capture (mem_capture),
    .mem_index   (mem_index),
    .mem_word    (mem_word),
    .mem_wdata   (mem_wdata),
    .mem_ack     (mem_ack),
    .mem_resp    (mem_resp),
    .mem_rdata   (mem_rdata),
    .chain_idle  ({state_ch1 == 3'd0, state_ch0 == 3'd0}),
    .read_done   ({ch1_mem_rd_done, ch0_mem_rd_done}),
    .read_data   ({ch1_mem_rd_data, ch0_mem_rd_data}),
    .read_valid  (access_read),
    .read_capture(access_read_capture),
    .read_bank   (access_read_bank),
    .read_addr   (access_read_addr),
    .write_valid (access_write),
    .write_bank  (access_write_bank),
    .write_addr  (access_write_addr),
    .write_data  (access_write_data),
    .access_busy (access_busy)
  );

  // Chain ports: lane 0 is shared by the point pass and AXI, which never write one chain together
  logic [1:0] pass_owns;

  assign pass_owns[0] = write_valid & ~write_chain;
  assign pass_owns[1] = write_valid & write_chain;

  assign ch0_mem_wr0_valid = pass_owns[0] | access_write[0];
  assign ch0_mem_wr0_bank = pass_owns[0] ? write_bank[1:0] : access_write_bank;
  assign ch0_mem_wr0_addr = pass_owns[0] ? write_addr : access_write_addr;
  assign ch0_mem_wr0_data = pass_owns[0] ? write_data[33:0] : access_write_data;
  assign ch1_mem_wr0_valid = pass_owns[1] | access_write[1];
  assign ch1_mem_wr0_bank = pass_owns[1] ? write_bank[1:0] : access_write_bank;
  assign ch1_mem_wr0_addr = pass_owns[1] ? write_addr : access_write_addr;
  assign ch1_mem_wr0_data = pass_owns[1] ? write_data[33:0] : access_write_data;

  if (LANES == 2) begin : g_lane_one
    assign ch0_mem_wr1_valid = pass_owns[0];
    assign ch0_mem_wr1_bank = write_bank[3:2];
    assign ch0_mem_wr1_addr = write_addr;
    assign ch0_mem_wr1_data = write_data[67:34];
    assign ch1_mem_wr1_valid = pass_owns[1];
    assign ch1_mem_wr1_bank = write_bank[3:2];
    assign ch1_mem_wr1_addr = write_addr;
    assign ch1_mem_wr1_data = write_data[67:34];
  end else begin : g_no_lane_one
    assign ch0_mem_wr1_valid = 1'b0;
    assign ch0_mem_wr1_bank = 2'd0;
    assign ch0_mem_wr1_addr = 8'd0;
    assign ch0_mem_wr1_data = 34'd0;
    assign ch1_mem_wr1_valid = 1'b0;
    assign ch1_mem_wr1_bank = 2'd0;
    assign ch1_mem_wr1_addr = 8'd0;
    assign ch1_mem_wr1_data = 34'd0;
  end

  assign ch0_mem_rd_valid = access_read[0];
  assign ch0_mem_rd_capture = access_read_capture;
  assign ch0_mem_rd_bank = access_read_bank;
  assign ch0_mem_rd_addr = access_read_addr;
  assign ch1_mem_rd_valid = access_read[1];
  assign ch1_mem_rd_capture = access_read_capture;
  assign ch1_mem_rd_bank = access_read_bank;
  assign ch1_mem_rd_addr = access_read_addr;

  assign ch0_mem_cap_start = cap_start[0];
  assign ch0_mem_cap_stop = cap_stop[0];
  assign ch0_mem_swap_req = swap_req[0];
  assign ch1_mem_cap_start = cap_start[1];
  assign ch1_mem_cap_stop = cap_stop[1];
  assign ch1_mem_swap_req = swap_req[1];

endmodule
