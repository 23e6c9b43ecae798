// Engine sequencing for both chains. Each chain runs IDLE, ARMED, CAPTURE,
// QUEUED, SOLVE, POINTS, SWAP_PENDING and SWAP_COMMITTED. The solver and the
// point unit serve chains in the order their captures completed (chain 0 on a
// tie), and the solver holds a chain's coefficients until the point unit has
// read them. The point unit may take a chain as soon as every coefficient but
// C_0 is final, which the solver flags ahead of done. Commands arrive from the
// AXI clock as two-cycle levels and are taken on their rising edge.

module ls_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Commands and settings
  input  logic [1:0]  cmd_capture,
  input  logic [1:0]  cmd_swap,
  input  logic [1:0]  cmd_cancel,
  input  logic [9:0]  events_clear,
  input  logic        events_clear_strobe,
  input  logic [2:0]  cfg_enable_ch0,
  input  logic [2:0]  cfg_enable_ch1,

  // Chains
  input  logic [1:0]  cap_valid,
  input  logic [1:0]  cap_done,
  input  logic [1:0]  swap_commit,
  input  logic [1:0]  swap_done,
  output logic [1:0]  cap_start,
  output logic [1:0]  cap_stop,
  output logic [1:0]  swap_req,

  // Accumulators and memory access
  output logic [1:0]  pair_valid,
  output logic [1:0]  scale,
  input  logic [1:0]  accumulator_busy,
  input  logic [1:0]  solve_busy,
  input  logic [1:0]  access_busy,

  // Solver
  output logic        solver_start,
  output logic        solver_chain,
  input  logic        solver_partial,
  input  logic        solver_done,
  input  logic        solver_low_pivot,

  // Point unit
  output logic        points_request,
  output logic        points_chain,
  output logic        points_final,
  input  logic        points_accept,
  input  logic        points_coef_busy,
  input  logic        write_valid,
  input  logic        write_chain,
  input  logic        write_first,
  input  logic        write_last,

  // Status, chain 0 in the low half of each field
  output logic [5:0]  state,
  output logic [9:0]  events,
  output logic [17:0] capture_count,
  output logic [31:0] refit_cycles,
  output logic [31:0] point_cycles,
  output logic [31:0] swap_count,
  output logic [31:0] pass_count
);

  localparam logic [2:0] IDLE           = 3'd0;
  localparam logic [2:0] ARMED          = 3'd1;
  localparam logic [2:0] CAPTURE        = 3'd2;
  localparam logic [2:0] QUEUED         = 3'd3;
  localparam logic [2:0] SOLVE          = 3'd4;
  localparam logic [2:0] POINTS         = 3'd5;
  localparam logic [2:0] SWAP_PENDING   = 3'd6;
  localparam logic [2:0] SWAP_COMMITTED = 3'd7;

  // ARMED runs the forgetting scale before it arms the chain
  localparam logic [1:0] ARM_WAIT   = 2'd0;
  localparam logic [1:0] ARM_SCALE  = 2'd1;
  localparam logic [1:0] ARM_LISTEN = 2'd2;

  localparam int LOW_PIVOT = 0;
  localparam int CANCELLED = 1;
  localparam int TOO_LATE  = 2;
  localparam int REFUSED   = 3;
  localparam int FIT_DONE  = 4;

  // A commit can still arrive this many cycles after the request is dropped
  localparam logic [2:0] CANCEL_WINDOW = 3'd4;

  // Command edges and settings
  logic [1:0] capture_q;
  logic [1:0] capture_qq;
  logic [1:0] swap_q;
  logic [1:0] swap_qq;
  logic [1:0] cancel_q;
  logic [1:0] cancel_qq;
  logic [9:0] clear_q;
  logic       strobe_q;
  logic       strobe_qq;
  logic [1:0][2:0] enable_q;
  logic [1:0] capture_command;
  logic [1:0] swap_command;
  logic [1:0] cancel_command;
  logic [9:0] clear_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= '0;
      capture_qq <= '0;
      swap_q <= '0;
      swap_qq <= '0;
      cancel_q <= '0;
      cancel_qq <= '0;
      clear_q <= '0;
      strobe_q <= 1'b0;
      strobe_qq <= 1'b0;
      enable_q[0] <= '0;
      enable_q[1] <= '0;
    end else begin
      capture_q <= cmd_capture;
      capture_qq <= capture_q;
      swap_q <= cmd_swap;
      swap_qq <= swap_q;
      cancel_q <= cmd_cancel;
      cancel_qq <= cancel_q;
      clear_q <= events_clear;
      strobe_q <= events_clear_strobe;
      strobe_qq <= strobe_q;
      enable_q[0] <= cfg_enable_ch0;
      enable_q[1] <= cfg_enable_ch1;
    end
  end

  assign capture_command = capture_q & ~capture_qq;
  assign swap_command = swap_q & ~swap_qq;
  assign cancel_command = cancel_q & ~cancel_qq;
  assign clear_mask = (strobe_q & ~strobe_qq) ? clear_q : 10'd0;

  // Chain registers
  logic [1:0][2:0]  state_q;
  logic [1:0][1:0]  phase_q;
  logic [1:0]       cancelling_q;
  logic [1:0][2:0]  cancel_count_q;
  logic [1:0]       waiting_q;
  logic [1:0]       refit_running_q;
  logic [1:0][15:0] refit_count_q;
  logic [1:0][4:0]  events_q;

  // Shared registers
  logic        solver_busy_q;
  logic        head_q;
  logic [15:0] point_count_q;

  // Next state
  logic [2:0]  state_d [2];
  logic [1:0]  phase_d [2];
  logic [1:0]  cancelling_d;
  logic [2:0]  cancel_count_d [2];
  logic [1:0]  waiting_d;
  logic [4:0]  event_set [2];
  logic [1:0]  capture_enable;
  logic [1:0]  fit_enable;
  logic [1:0]  swap_enable;
  logic [1:0]  scale_d;
  logic [1:0]  start_d;
  logic [1:0]  stop_d;
  logic [1:0]  capture_taken;
  logic [1:0]  last_pair;
  logic [1:0]  fit_written;
  logic [1:0]  swap_finished;
  logic [1:0]  grant;
  logic [1:0]  eligible;
  logic        solver_free;

  for (genvar c = 0; c < 2; c++) begin : g_pair
    assign capture_enable[c] = enable_q[c][0];
    assign fit_enable[c] = enable_q[c][1];
    assign swap_enable[c] = enable_q[c][2];
    assign pair_valid[c] = cap_valid[c]
                           & (((state_q[c] == ARMED) & (phase_q[c] == ARM_LISTEN)) | (state_q[c] == CAPTURE));
    assign eligible[c] = (state_q[c] == QUEUED) & ~solve_busy[c];
    assign last_pair[c] = pair_valid[c] & cap_done[c] & (state_q[c] == CAPTURE) & capture_enable[c];
    assign fit_written[c] = write_valid & write_last & (write_chain == c[0]);
  end

  // Solver in completion order; a solved chain keeps the solver until the point unit has its coefficients
  assign solver_free = ~solver_busy_q & ~(|waiting_q) & ~points_coef_busy;
  assign grant[0] = solver_free & eligible[0] & ((state_q[1] != QUEUED) | ~head_q);
  assign grant[1] = solver_free & eligible[1] & ((state_q[0] != QUEUED) | head_q);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      state_d[c] = state_q[c];
      phase_d[c] = phase_q[c];
      cancelling_d[c] = cancelling_q[c];
      cancel_count_d[c] = cancel_count_q[c];
      waiting_d[c] = waiting_q[c];
      event_set[c] = '0;
      scale_d[c] = 1'b0;
      start_d[c] = 1'b0;
      stop_d[c] = 1'b0;
      capture_taken[c] = 1'b0;
      swap_finished[c] = 1'b0;

      // Commands other than cancel are only taken in IDLE
      if (state_q[c] != IDLE)
        event_set[c][REFUSED] = capture_command[c] | swap_command[c];

      case (state_q[c])
        IDLE: begin
          if (capture_command[c] & capture_enable[c]) begin
            state_d[c] = ARMED;
            phase_d[c] = ARM_WAIT;
            capture_taken[c] = 1'b1;
          end else if (swap_command[c]) begin
            state_d[c] = SWAP_PENDING;
            cancelling_d[c] = 1'b0;
          end
          event_set[c][REFUSED] = (capture_command[c] & ~capture_enable[c])
                                  | (swap_command[c] & capture_command[c] & capture_enable[c]);
        end

        ARMED: begin
          if (~capture_enable[c]) begin
            state_d[c] = IDLE;
            stop_d[c] = 1'b1;
          end else begin
            case (phase_q[c])
              ARM_WAIT: begin
                if (~accumulator_busy[c] & ~access_busy[c]) begin
                  scale_d[c] = 1'b1;
                  phase_d[c] = ARM_SCALE;
                end
              end
              ARM_SCALE: begin
                if (~accumulator_busy[c]) begin
                  start_d[c] = 1'b1;
                  phase_d[c] = ARM_LISTEN;
                end
              end
              default: begin
                if (pair_valid[c])
                  state_d[c] = CAPTURE;
              end
            endcase
          end
        end

        CAPTURE: begin
          if (~capture_enable[c]) begin
            state_d[c] = IDLE;
            stop_d[c] = 1'b1;
          end else if (pair_valid[c] & cap_done[c]) begin
            state_d[c] = fit_enable[c] ? QUEUED : IDLE;
          end
        end

        QUEUED: begin
          if (grant[c])
            state_d[c] = SOLVE;
        end

        SOLVE: begin
          if (solver_partial & (solver_chain == c[0]))
            waiting_d[c] = 1'b1;
          if (solver_done & (solver_chain == c[0])) begin
            if (solver_low_pivot) begin
              state_d[c] = IDLE;
              event_set[c][LOW_PIVOT] = 1'b1;
            end else begin
              waiting_d[c] = 1'b1;
            end
          end
          if (points_accept & (points_chain == c[0])) begin
            state_d[c] = POINTS;
            waiting_d[c] = 1'b0;
          end
        end

        POINTS: begin
          if (fit_written[c]) begin
            state_d[c] = swap_enable[c] ? SWAP_PENDING : IDLE;
            cancelling_d[c] = 1'b0;
            event_set[c][FIT_DONE] = 1'b1;
          end
        end

        SWAP_PENDING: begin
          if (swap_commit[c]) begin
            state_d[c] = SWAP_COMMITTED;
            cancelling_d[c] = 1'b0;
            event_set[c][TOO_LATE] = cancelling_q[c] | cancel_command[c];
          end else if (cancelling_q[c]) begin
            cancel_count_d[c] = cancel_count_q[c] - 3'd1;
            if (cancel_count_q[c] == 3'd1) begin
              state_d[c] = IDLE;
              cancelling_d[c] = 1'b0;
              event_set[c][CANCELLED] = 1'b1;
            end
          end else if (cancel_command[c]) begin
            cancelling_d[c] = 1'b1;
            cancel_count_d[c] = CANCEL_WINDOW;
          end
        end

        default: begin
          event_set[c][TOO_LATE] = cancel_command[c];
          if (swap_done[c]) begin
            state_d[c] = IDLE;
            swap_finished[c] = 1'b1;
          end
        end
      endcase
    end
  end

  // Registers of each chain
  for (genvar c = 0; c < 2; c++) begin : g_chain
    logic [8:0]  captured_q;
    logic [15:0] refit_cycles_q;
    logic [15:0] point_cycles_q;
    logic [15:0] passes_q;
    logic [15:0] swaps_q;
    logic        start_q;
    logic        stop_q;
    logic        scale_q;
    logic        swap_req_q;
    logic        count_clk;
    logic        refit_clk;
    logic        fit_clk;
    logic        swap_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[c] <= IDLE;
        phase_q[c] <= ARM_WAIT;
        cancelling_q[c] <= 1'b0;
        cancel_count_q[c] <= 3'd0;
        waiting_q[c] <= 1'b0;
        events_q[c] <= 5'd0;
        start_q <= 1'b0;
        stop_q <= 1'b0;
        scale_q <= 1'b0;
        swap_req_q <= 1'b0;
        refit_running_q[c] <= 1'b0;
      end else begin
        state_q[c] <= state_d[c];
        phase_q[c] <= phase_d[c];
        cancelling_q[c] <= cancelling_d[c];
        cancel_count_q[c] <= cancel_count_d[c];
        waiting_q[c] <= waiting_d[c];
        events_q[c] <= (events_q[c] & ~clear_mask[5*c +: 5]) | event_set[c];
        start_q <= start_d[c];
        stop_q <= stop_d[c];
        scale_q <= scale_d[c];
        swap_req_q <= (state_d[c] == SWAP_PENDING) & ~cancelling_d[c] & ~access_busy[c];
        if (last_pair[c] & fit_enable[c])
          refit_running_q[c] <= 1'b1;
        else if (fit_written[c] | (state_d[c] == IDLE))
          refit_running_q[c] <= 1'b0;
      end
    end

    // Pairs of the running or last capture
    clock_gate u_count_gate (
      .clk        (clk),
      .enable     (capture_taken[c] | pair_valid[c] | rst),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst | capture_taken[c])
        captured_q <= 9'd0;
      else
        captured_q <= captured_q + 9'd1;
    end

    // Cycles from the last pair to the last point write
    clock_gate u_refit_gate (
      .clk        (clk),
      .enable     (refit_running_q[c] | last_pair[c] | rst),
      .test_enable(scan_en),
      .gated_clk  (refit_clk)
    );

    always_ff @(posedge refit_clk) begin
      if (last_pair[c])
        refit_count_q[c] <= 16'd1;
      else
        refit_count_q[c] <= refit_count_q[c] + 16'd1;
    end

    // Results of a completed pass
    clock_gate u_fit_gate (
      .clk        (clk),
      .enable     (fit_written[c] | rst),
      .test_enable(scan_en),
      .gated_clk  (fit_clk)
    );

    always_ff @(posedge fit_clk) begin
      if (rst) begin
        refit_cycles_q <= 16'd0;
        point_cycles_q <= 16'd0;
        passes_q <= 16'd0;
      end else begin
        refit_cycles_q <= refit_count_q[c];
        point_cycles_q <= point_count_q;
        passes_q <= passes_q + 16'd1;
      end
    end

    clock_gate u_swap_gate (
      .clk        (clk),
      .enable     (swap_finished[c] | rst),
      .test_enable(scan_en),
      .gated_clk  (swap_clk)
    );

    always_ff @(posedge swap_clk) begin
      if (rst)
        swaps_q <= 16'd0;
      else
        swaps_q <= swaps_q + 16'd1;
    end

    assign cap_start[c] = start_q;
    assign cap_stop[c] = stop_q;
    assign scale[c] = scale_q;
    assign swap_req[c] = swap_req_q;
    assign state[3*c +: 3] = state_q[c];
    assign events[5*c +: 5] = events_q[c];
    assign capture_count[9*c +: 9] = captured_q;
    assign refit_cycles[16*c +: 16] = refit_cycles_q;
    assign point_cycles[16*c +: 16] = point_cycles_q;
    assign swap_count[16*c +: 16] = swaps_q;
    assign pass_count[16*c +: 16] = passes_q;
  end

  // Solver and point-unit hand-off
  logic solver_start_q;
  logic solver_chain_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      solver_busy_q <= 1'b0;
      solver_start_q <= 1'b0;
      solver_chain_q <= 1'b0;
      head_q <= 1'b0;
    end else begin
      solver_start_q <= |grant;
      if (|grant) begin
        solver_busy_q <= 1'b1;
        solver_chain_q <= grant[1];
      end else if (solver_done) begin
        solver_busy_q <= 1'b0;
      end
      if ((state_d[0] == QUEUED) & (state_q[0] != QUEUED) & (state_q[1] != QUEUED))
        head_q <= 1'b0;
      else if ((state_d[1] == QUEUED) & (state_q[1] != QUEUED) & (state_q[0] != QUEUED)
               & ~((state_d[0] == QUEUED) & (state_q[0] != QUEUED)))
        head_q <= 1'b1;
    end
  end

  assign solver_start = solver_start_q;
  assign solver_chain = solver_chain_q;
  assign points_request = |waiting_q;
  assign points_chain = waiting_q[1];
  assign points_final = solver_done | ~solver_busy_q;

  // Cycles of the running pass, from its first write
  logic point_clk;

  clock_gate u_point_gate (
    .clk        (clk),
    .enable     (write_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (point_clk)
  );

  always_ff @(posedge point_clk) begin
    if (rst)
      point_count_q <= 16'd0;
    else if (write_first)
      point_count_q <= 16'd2;
    else
      point_count_q <= point_count_q + 16'd1;
  end

endmodule
