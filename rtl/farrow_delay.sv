// Fractional delay of I, Q and the envelope, fed by the I/Q delay memory
//
// The memory is written at stage 8 and read 17 cycles later, so its registered output
// holds x(n+1) while sample n is at stage 26 and serves as the newest tap. Read data
// stays masked to zero until the first written address comes round after reset,
// because the memory contents before that are unknown.

module farrow_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  fraction,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [11:0] in_envelope,
  input  logic        in_valid,
  input  logic        in_slot,
  input  logic        in_marker,
  output logic [5:0]  memory_write_addr,
  output logic [63:0] memory_write_data,
  output logic [5:0]  memory_read_addr,
  input  logic [63:0] memory_read_data,
  output logic [11:0] tap_envelope,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [11:0] out_envelope,
  output logic        out_valid,
  output logic        out_slot,
  output logic        out_marker
);

  localparam logic [5:0] SPACING = 6'd17;

  typedef struct packed {
    logic        marker;
    logic        slot;
    logic        valid;
    logic [11:0] envelope;
    logic [11:0] q;
    logic [11:0] i;
  } entry_t;

  // Ring pointers
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       primed;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= -SPACING;
      primed <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'd1;
      read_pointer <= read_pointer + 6'd1;
      primed <= primed | (write_pointer == SPACING);
    end
  end

  entry_t written;

  assign written = {in_marker, in_slot, in_valid, in_envelope, in_q, in_i};
  assign memory_write_addr = write_pointer;
  assign memory_write_data = 64'(written);
  assign memory_read_addr = read_pointer;

  // Taps: x(n+1) from the memory, then x(n), x(n-1), x(n-2)
  entry_t ahead;
  entry_t current;
  entry_t behind1;
  entry_t behind2;

  assign ahead = primed ? entry_t'(memory_read_data[$bits(entry_t)-1:0]) : '0;

  always_ff @(posedge clk) begin
    current <= ahead;
    behind1 <= current;
    behind2 <= behind1;
  end

  assign tap_envelope = behind1.envelope;

  // Flags of x(n), stages 27 to 32
  logic [2:0] flags [27:32];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 27; s <= 32; s++)
        flags[s] <= '0;
    end else begin
      flags[27] <= {current.marker, current.slot, current.valid};
      for (int s = 28; s <= 32; s++)
        flags[s] <= flags[s-1];
    end
  end

  assign out_valid = flags[32][0];
  assign out_slot = flags[32][1];
  assign out_marker = flags[32][2];

  // Channels
  farrow_channel u_channel_i (
    .clk     (clk),
    .fraction(fraction),
    .ahead   (13'($signed(ahead.i))),
    .current (13'($signed(current.i))),
    .behind1 (13'($signed(behind1.i))),
    .behind2 (13'($signed(behind2.i))),
    .delayed (out_i)
  );

  farrow_channel u_channel_q (
    .clk     (clk),
    .fraction(fraction),
    .ahead   (13'($signed(ahead.q))),
    .current (13'($signed(current.q))),
    .behind1 (13'($signed(behind1.q))),
    .behind2 (13'($signed(behind2.q))),
    .delayed (out_q)
  );

  farrow_channel #(.UNSIGNED_OUTPUT(1'b1)) u_channel_envelope (
    .clk     (clk),
    .fraction(fraction),
    .ahead   ({1'b0, ahead.envelope}),
    .current ({1'b0, current.envelope}),
    .behind1 ({1'b0, behind1.envelope}),
    .behind2 ({1'b0, behind2.envelope}),
    .delayed (out_envelope)
  );

endmodule
