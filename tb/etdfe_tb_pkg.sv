`timescale 1ns / 1ps

// Register map, response codes and common bench state for the etdfe_top testbench

package etdfe_tb_pkg;

  // Responses
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Global registers
  localparam logic [15:0] ID_ADDR      = 16'h0000;
  localparam logic [15:0] STATUS_ADDR  = 16'h0004;
  localparam logic [15:0] CONTROL_ADDR = 16'h0008;
  localparam logic [15:0] EVENTS_ADDR  = 16'h000C;

  // Chain registers, offsets from 0x0100 + 0x40 c
  localparam int ENABLE = 'h00;
  localparam int ALIGN_OFFSET = 'h04;
  localparam int FLOOR = 'h08;
  localparam int SUPPLY_SCALE = 'h0C;
  localparam int SUPPLY_OFFSET = 'h10;
  localparam int FRACTION = 'h14;
  localparam int LOOP_DELAY = 'h18;
  localparam int DECIMATION = 'h1C;
  localparam int GAIN_INV = 'h20;
  localparam int FORGET = 'h24;
  localparam int RIDGE = 'h28;
  localparam int PIVOT_MIN = 'h2C;
  localparam int CAPTURE_COUNT = 'h30;
  localparam int REFIT_CYCLES = 'h34;
  localparam int POINT_CYCLES = 'h38;
  localparam int FIT_COUNT = 'h3C;

  // ENABLE bits
  localparam int ENABLE_CAPTURE = 0;
  localparam int ENABLE_FIT     = 1;
  localparam int ENABLE_SWAP    = 2;

  // EVENTS bits within a chain's field
  localparam int EVENT_LOW_PIVOT = 0;
  localparam int EVENT_CANCELLED = 1;
  localparam int EVENT_TOO_LATE  = 2;
  localparam int EVENT_REFUSED   = 3;
  localparam int EVENT_FIT_DONE  = 4;

  // Engine states
  localparam int IDLE           = 0;
  localparam int ARMED          = 1;
  localparam int CAPTURE        = 2;
  localparam int QUEUED         = 3;
  localparam int SOLVE          = 4;
  localparam int POINTS         = 5;
  localparam int SWAP_PENDING   = 6;
  localparam int SWAP_COMMITTED = 7;

  localparam int LATENCY_LIMIT = 48;

  // Stimulus modes of a chain
  localparam int HOLD = 0;
  localparam int TRAFFIC = 1;

  // Every bench module counts here, so one summary covers them all
  longint unsigned cycle_now = 0;
  int unsigned error_count = 0;
  int unsigned check_count = 0;
  string current_step = "start";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d [%s] %s", cycle_now, current_step, message);
    else if (error_count == 41)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void expect_equal(string what, longint got, longint want);
    check_count++;
    if (got != want)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  function automatic logic [15:0] chain_register(int chain, int offset);
    return 16'h0100 + 16'(chain * 16'h40) + 16'(offset);
  endfunction

  function automatic logic [15:0] table_address(int chain, int point, int word);
    return 16'h4000 + 16'(chain * 16'h8000) + 16'(point * 8) + 16'(word * 4);
  endfunction

  function automatic logic [15:0] capture_address(int chain, int pair, int word);
    return 16'h6000 + 16'(chain * 16'h8000) + 16'(pair * 8) + 16'(word * 4);
  endfunction

  function automatic string state_name(int state);
    case (state)
      IDLE:           return "IDLE";
      ARMED:          return "ARMED";
      CAPTURE:        return "CAPTURE";
      QUEUED:         return "QUEUED";
      SOLVE:          return "SOLVE";
      POINTS:         return "POINTS";
      SWAP_PENDING:   return "SWAP_PENDING";
      default:        return "SWAP_COMMITTED";
    endcase
  endfunction

  function automatic logic signed [11:0] sat12(longint value);
    if (value > 2047)
      return 12'sd2047;
    if (value < -2048)
      return -12'sd2048;
    return 12'(value);
  endfunction

  // Complex gain at a constant table, where interpolation returns the corner gain exactly
  function automatic logic [23:0] apply_gain(logic [11:0] in_i, logic [11:0] in_q, logic [16:0] gain_i,
                                             logic [16:0] gain_q);
    longint i;
    longint q;
    longint gi;
    longint gq;
    longint out_i;
    longint out_q;
    i = longint'($signed(in_i));
    q = longint'($signed(in_q));
    gi = longint'($signed(gain_i));
    gq = longint'($signed(gain_q));
    out_i = (i * gi - q * gq + 64'sd16384) >>> 15;
    out_q = (i * gq + q * gi + 64'sd16384) >>> 15;
    return {sat12(out_i), sat12(out_q)};
  endfunction

endpackage
