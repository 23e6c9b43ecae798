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
  localparam int CONSTANT = 2;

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

  // Envelope of one sample, as the chain's CORDIC forms it
  function automatic int cordic_envelope(logic [11:0] in_i, logic [11:0] in_q);
    longint x;
    longint y;
    longint envelope;
    x = longint'($signed(in_i));
    x = 4 * ((x < 0) ? -x : x);
    y = 4 * longint'($signed(in_q));
    for (int k = 0; k < 12; k++) begin
      longint x_shift;
      longint y_shift;
      x_shift = x >>> k;
      y_shift = y >>> k;
      if (y >= 0) begin
        x = x + y_shift;
        y = y - x_shift;
      end else begin
        x = x - y_shift;
        y = y + x_shift;
      end
    end
    envelope = (x * 39797 + 64'sd131072) >>> 18;
    return (envelope > 4095) ? 4095 : int'(envelope);
  endfunction

  // Supply target of a settled constant envelope
  function automatic int supply_target(int envelope, int floor, int scale, int offset);
    longint level;
    longint target;
    level = (envelope > floor) ? envelope : floor;
    target = ((level * scale + 2048) >>> 12) + offset;
    if (target < 0)
      return 0;
    if (target > 4095)
      return 4095;
    return int'(target);
  endfunction

  // Solver float, bit for bit as the specification rounds it
  localparam logic [31:0] FP_MAX = 32'h7FFF_FFFF;

  function automatic longint fp_significand(logic [31:0] a);
    return (a[30:23] == 8'd0) ? 64'sd0 : longint'({1'b1, a[22:0]});
  endfunction

  function automatic logic [31:0] fp_pack(bit sign, longint exponent, longint significand);
    if (significand == 0 || exponent < 1)
      return 32'd0;
    if (exponent > 255)
      return {sign, 31'h7FFF_FFFF};
    return {sign, 8'(exponent), 23'(significand)};
  endfunction

  function automatic logic [31:0] fp_mul(logic [31:0] a, logic [31:0] b);
    longint product;
    longint exponent;
    if (fp_significand(a) == 0 || fp_significand(b) == 0)
      return 32'd0;
    product = fp_significand(a) * fp_significand(b);
    exponent = longint'(a[30:23]) + longint'(b[30:23]);
    if (product >>> 47 != 0)
      return fp_pack(a[31] ^ b[31], exponent - 126, product >>> 24);
    return fp_pack(a[31] ^ b[31], exponent - 127, product >>> 23);
  endfunction

  function automatic int bit_length(longint value);
    int width;
    width = 0;
    while (width < 63 && (value >>> width) != 0)
      width++;
    return width;
  endfunction

  function automatic logic [31:0] fp_add(logic [31:0] a, logic [31:0] b);
    logic [31:0] larger;
    logic [31:0] smaller;
    longint wide;
    longint aligned;
    longint total;
    longint result;
    int shift;
    int width;
    if (fp_significand(a) == 0)
      return fp_significand(b) == 0 ? 32'd0 : b;
    larger = a;
    smaller = b;
    if (fp_significand(b) != 0 && b[30:0] > a[30:0]) begin
      larger = b;
      smaller = a;
    end
    wide = fp_significand(larger) << 3;
    shift = int'(larger[30:23]) - int'(smaller[30:23]);
    aligned = (shift > 40) ? 64'sd0 : (fp_significand(smaller) << 3) >>> shift;
    total = (smaller[31] == larger[31]) ? wide + aligned : wide - aligned;
    if (total == 0)
      return 32'd0;
    width = bit_length(total);
    result = (width > 24) ? total >>> (width - 24) : total << (24 - width);
    return fp_pack(larger[31], longint'(larger[30:23]) + width - 27, result);
  endfunction

  function automatic logic [31:0] fp_sub(logic [31:0] a, logic [31:0] b);
    return fp_add(a, (b[30:23] == 8'd0) ? 32'd0 : {~b[31], b[30:0]});
  endfunction

  function automatic logic [31:0] fp_recip(logic [31:0] a);
    if (fp_significand(a) == 0)
      return FP_MAX;
    if (a[22:0] == 23'd0)
      return fp_pack(a[31], 254 - longint'(a[30:23]), 64'sd1 << 23);
    return fp_pack(a[31], 253 - longint'(a[30:23]), (64'sd1 << 47) / fp_significand(a));
  endfunction

  function automatic logic [31:0] fp_from_int(longint value);
    longint magnitude;
    int width;
    if (value == 0)
      return 32'd0;
    magnitude = (value < 0) ? -value : value;
    width = bit_length(magnitude);
    magnitude = (width > 24) ? magnitude >>> (width - 24) : magnitude << (24 - width);
    return fp_pack(value < 0, 126 + width, magnitude);
  endfunction

  // Ordering key of a float, in which zero and negative values are not above zero
  function automatic longint fp_key(logic [31:0] a);
    if (a[30:23] == 8'd0)
      return 0;
    return a[31] ? -longint'(a[30:0]) : longint'(a[30:0]);
  endfunction

  function automatic longint fp_to_fixed(logic [31:0] a);
    longint magnitude;
    int shift;
    if (a[30:23] == 8'd0)
      return 0;
    shift = int'(a[30:23]) - 130;
    if (shift >= 8)
      magnitude = 64'sd1 << 40;
    else if (shift >= 0)
      magnitude = fp_significand(a) << shift;
    else
      magnitude = fp_significand(a) >>> -shift;
    if (magnitude > 134217727)
      return a[31] ? -134217728 : 134217727;
    return a[31] ? -magnitude : magnitude;
  endfunction

  // 40-bit two's complement wrap of the engine's sums
  function automatic longint wrap40(longint value);
    return longint'($signed(value[39:0]));
  endfunction

  // Moments M_pq at 3p + q and right-hand sides B_kj at 2k + j, real then imaginary
  typedef struct {
    longint moment[21];
    longint rhs[8][2];
  } fit_sums_t;

  function automatic void add_pair(inout fit_sums_t sums, input logic [63:0] word, input longint gain_inv);
    longint u_i;
    longint u_q;
    longint y_i;
    longint y_q;
    longint e;
    longint s;
    longint z_i;
    longint z_q;
    longint row;
    longint middle;
    longint v[2];
    u_i = longint'($signed(word[63:52]));
    u_q = longint'($signed(word[51:40]));
    y_i = longint'($signed(word[39:28]));
    y_q = longint'($signed(word[27:16]));
    s = longint'(word[15:10]) - 32;
    e = longint'(word[9:0]) - 512;
    z_i = (y_i * gain_inv) >>> 14;
    z_q = (y_q * gain_inv) >>> 14;
    row = (z_i * z_i + z_q * z_q) >>> 4;
    v[0] = (z_i * u_i + z_q * u_q) >>> 2;
    v[1] = (z_i * u_q - z_q * u_i) >>> 2;
    for (int p = 0; p < 7; p++) begin
      if (p > 0)
        row = (row * e) >>> 10;
      middle = (row * s) >>> 6;
      sums.moment[3 * p] = wrap40(sums.moment[3 * p] + row);
      sums.moment[3 * p + 1] = wrap40(sums.moment[3 * p + 1] + middle);
      sums.moment[3 * p + 2] = wrap40(sums.moment[3 * p + 2] + ((middle * s) >>> 6));
    end
    for (int k = 0; k < 4; k++) begin
      for (int part = 0; part < 2; part++) begin
        if (k > 0)
          v[part] = (v[part] * e) >>> 10;
        sums.rhs[2 * k][part] = wrap40(sums.rhs[2 * k][part] + v[part]);
        sums.rhs[2 * k + 1][part] = wrap40(sums.rhs[2 * k + 1][part] + ((v[part] * s) >>> 6));
      end
    end
  endfunction

  // Coefficients C_m (real, imaginary) of a solve, or false on a low pivot
  function automatic bit solve_fit(input fit_sums_t sums, input logic [31:0] ridge, input logic [31:0] pivot_min,
                                   output longint coef[8][2]);
    logic [31:0] a[8][8];
    logic [31:0] b[8][2];
    logic [31:0] reciprocal[8];
    logic [31:0] c[8][2];
    for (int m = 0; m < 8; m++) begin
      for (int n = 0; n < 8; n++)
        a[m][n] = fp_from_int(sums.moment[3 * ((m >> 1) + (n >> 1)) + (m & 1) + (n & 1)]);
      a[m][m] = fp_add(a[m][m], ridge);
      for (int part = 0; part < 2; part++) begin
        b[m][part] = fp_from_int(sums.rhs[m][part]);
        if (b[m][part][30:23] != 8'd0)
          b[m][part] = fp_pack(b[m][part][31], longint'(b[m][part][30:23]) - 2, fp_significand(b[m][part]));
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (fp_key(a[k][k]) <= 0 || fp_key(a[k][k]) < fp_key(pivot_min))
        return 0;
      reciprocal[k] = fp_recip(a[k][k]);
      for (int i = k + 1; i < 8; i++) begin
        logic [31:0] factor;
        factor = fp_mul(a[k][i], reciprocal[k]);
        for (int j = i; j < 8; j++)
          a[i][j] = fp_sub(a[i][j], fp_mul(factor, a[k][j]));
        for (int part = 0; part < 2; part++)
          b[i][part] = fp_sub(b[i][part], fp_mul(factor, b[k][part]));
      end
    end
    for (int i = 7; i >= 0; i--)
      for (int part = 0; part < 2; part++) begin
        logic [31:0] x;
        x = b[i][part];
        for (int j = i + 1; j < 8; j++)
          x = fp_sub(x, fp_mul(a[i][j], c[j][part]));
        c[i][part] = fp_mul(x, reciprocal[i]);
        coef[i][part] = fp_to_fixed(c[i][part]);
      end
    return 1;
  endfunction

  // Table entry {G_I, G_Q} of point (s, e)
  function automatic logic [33:0] point_entry(input longint coef[8][2], input int s, input int e);
    logic [16:0] gain[2];
    for (int part = 0; part < 2; part++) begin
      longint total;
      total = 0;
      for (int m = 0; m < 8; m++) begin
        longint term;
        term = coef[m][part];
        for (int k = 0; k < (m >> 1); k++)
          term = term * longint'(e - 32);
        if (m & 1)
          term = term * longint'(s - 8);
        total += term <<< (22 - 6 * (m >> 1) - 4 * (m & 1));
      end
      total = (total + (64'sd1 << 26)) >>> 27;
      if (total > 65535)
        total = 65535;
      if (total < -65536)
        total = -65536;
      gain[part] = 17'(total);
    end
    return {gain[0], gain[1]};
  endfunction

endpackage
