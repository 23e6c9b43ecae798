// Lookahead shaper: three binomial low-pass passes, each held above the raw envelope
//
// The first pass keeps the raw envelope and a below-floor flag in its window and
// substitutes the floor at the taps, so the same register line also gives r(n) to the
// first two maxima. The third pass takes r(n) from the delay memory taps and compares
// against max(r, floor), which makes its output the floor-limited level t that the
// supply map multiplies.

module envelope_shaper (
  input  logic        clk,
  input  logic [11:0] envelope,
  input  logic [11:0] floor,
  input  logic [11:0] tap_envelope,
  output logic [11:0] level
);

  // Envelope line, stages 8 to 21
  logic [11:0] envelope_line [8:21];
  logic        below_line [8:16];

  always_ff @(posedge clk) begin
    envelope_line[8] <= envelope;
    below_line[8] <= envelope < floor;
    for (int s = 9; s <= 21; s++)
      envelope_line[s] <= envelope_line[s-1];
    for (int s = 9; s <= 16; s++)
      below_line[s] <= below_line[s-1];
  end

  // Pass 1: v0 = max(r, floor) at the taps, stages 8 to 16
  logic [107:0] taps1;
  logic [11:0]  level1;

  for (genvar k = 0; k < 9; k++) begin : g_taps1
    assign taps1[12*k +: 12] = below_line[8+k] ? floor : envelope_line[8+k];
  end

  shaper_pass u_pass1 (
    .clk     (clk),
    .taps    (taps1),
    .envelope(envelope_line[14]),
    .level   (level1)
  );

  // Pass 2: window of v1, stages 15 to 23
  logic [11:0]  window2 [16:23];
  logic [107:0] taps2;
  logic [11:0]  level2;

  always_ff @(posedge clk) begin
    window2[16] <= level1;
    for (int s = 17; s <= 23; s++)
      window2[s] <= window2[s-1];
  end

  assign taps2[11:0] = level1;
  for (genvar k = 1; k < 9; k++) begin : g_taps2
    assign taps2[12*k +: 12] = window2[15+k];
  end

  shaper_pass u_pass2 (
    .clk     (clk),
    .taps    (taps2),
    .envelope(envelope_line[21]),
    .level   (level2)
  );

  // Pass 3: window of v2, stages 22 to 30
  logic [11:0]  window3 [23:30];
  logic [107:0] taps3;
  logic [11:0]  floored_envelope;

  always_ff @(posedge clk) begin
    window3[23] <= level2;
    for (int s = 24; s <= 30; s++)
      window3[s] <= window3[s-1];
    floored_envelope <= (tap_envelope > floor) ? tap_envelope : floor;
  end

  assign taps3[11:0] = level2;
  for (genvar k = 1; k < 9; k++) begin : g_taps3
    assign taps3[12*k +: 12] = window3[22+k];
  end

  shaper_pass u_pass3 (
    .clk     (clk),
    .taps    (taps3),
    .envelope(floored_envelope),
    .level   (level)
  );

endmodule
