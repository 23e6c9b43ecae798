// Circular bank of 40-bit sums with one adder at its head

module ls_sum_ring #(
  parameter int WORDS      = 15,
  parameter int TERM_WIDTH = 25
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  shift,
  input  logic                  clear,
  input  logic                  forget,
  input  logic [2:0]            forget_shift,
  input  logic [TERM_WIDTH-1:0] term,
  output logic [WORDS*40-1:0]   sums
);

  logic [39:0] word [WORDS];
  logic [39:0] head;
  logic [39:0] addend;
  logic [39:0] tail;
  logic        ring_clk;

  // Head update: add the term, or take X - (X >>> f) as X + ~(X >>> f) + 1
  assign head = word[0];
  assign addend = forget ? ~($signed(head) >>> forget_shift) : 40'($signed(term));
  assign tail = clear ? 40'd0 : head + addend + {39'd0, forget};

  clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (shift | rst),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  // The ring only ever moves by one word, so no word needs a select
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < WORDS - 1; i++)
      word[i] <= word[i + 1];
    word[WORDS - 1] <= tail;
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_out
    assign sums[40*i +: 40] = word[i];
  end

endmodule
