// Loop delay, pair selection and capture buffer
//
// The reference (the values on out_i/out_q with their slot marker and table position)
// enters a 16-entry ring every cycle, one entry clocked per cycle, and the entry
// LOOP_DELAY back is registered beside the observation. An armed capture starts
// on the first delayed reference that is valid and slot-marked, counts candidates
// (delayed reference and observation both valid) and records candidates 0, D, 2D and so
// on. A recorded pair is registered, then written to the buffer at the next edge while
// mem_cap_valid and mem_rd_data carry it to the engine.
//
// For a mem_cap_start driven after edge E, the first reference considered is the output
// driven after edge E + 1, paired (at LOOP_DELAY 0) with the observation on obs_* in
// that same cycle. A pair whose observation is on obs_* in the cycle after edge t leaves
// on mem_cap_valid after edge t + 3. A mem_cap_stop driven after edge S stops every pair
// whose observation arrives after edge S, but the pair of the cycle before can still
// leave after edge S + 2.

module capture_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  loop_delay,
  input  logic [15:0] decimation,
  input  logic        mem_cap_start,
  input  logic        mem_cap_stop,
  input  logic [11:0] reference_i,
  input  logic [11:0] reference_q,
  input  logic        reference_valid,
  input  logic        reference_slot,
  input  logic [15:0] reference_position,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,
  input  logic        obs_valid,
  input  logic        port_read,
  input  logic [7:0]  port_read_addr,
  output logic [63:0] port_read_data,
  output logic        pair_valid,
  output logic [63:0] pair_word,
  output logic        mem_cap_valid,
  output logic        mem_cap_done,
  output logic        buffer_ce,
  output logic        buffer_we,
  output logic [7:0]  buffer_addr,
  output logic [63:0] buffer_wdata,
  input  logic [63:0] buffer_rdata
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ARMED   = 2'd1,
    RUNNING = 2'd2
  } state_t;

  typedef struct packed {
    logic        valid;
    logic        slot;
    logic [11:0] i;
    logic [11:0] q;
    logic [15:0] position;
  } reference_t;

  // Command registers
  logic start;
  logic stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      stop <= 1'b0;
    end else begin
      start <= mem_cap_start;
      stop <= mem_cap_stop;
    end
  end

  // Candidate spacing, at least 16
  logic [15:0] spacing_last;

  always_ff @(posedge clk)
    spacing_last <= ((decimation < 16'd16) ? 16'd16 : decimation) - 16'd1;

  // Loop delay ring
  logic [3:0]       write_index;
  logic [3:0]       read_index;
  reference_t       written;
  logic [16*42-1:0] ring;
  reference_t       delayed_next;
  logic             delayed_valid;
  logic             delayed_slot;
  logic [11:0]      delayed_i;
  logic [11:0]      delayed_q;
  logic [15:0]      delayed_position;

  always_ff @(posedge clk) begin
    if (rst)
      write_index <= '0;
    else
      write_index <= write_index + 4'd1;
  end

  assign written = {reference_valid, reference_slot, reference_i, reference_q, reference_position};

  for (genvar k = 0; k < 16; k++) begin : g_ring
    logic        entry_clk;
    logic [1:0]  entry_flags;
    logic [39:0] entry_data;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((write_index == 4'(k)) | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst)
        entry_flags <= '0;
      else
        entry_flags <= {written.valid, written.slot};
    end

    always_ff @(posedge entry_clk)
      entry_data <= {written.i, written.q, written.position};

    assign ring[42*k +: 42] = {entry_flags, entry_data};
  end

  // The entry LOOP_DELAY back is registered beside the observation, with the reference
  // being written taken directly when the delay is zero
  assign read_index = write_index - loop_delay;
  assign delayed_next = (loop_delay == 4'd0) ? written : reference_t'(ring[42*read_index +: 42]);

  // Capture state behind its gate
  state_t      state;
  logic [8:0]  pair_count;
  logic [15:0] candidate_count;
  logic [11:0] observed_i;
  logic [11:0] observed_q;
  logic        observed_valid;
  logic        control_clk;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     ((state != IDLE) | start | stop | rst),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // Pair selection
  logic begins;
  logic candidate;
  logic record;
  logic last;

  assign begins = (state == ARMED) && delayed_valid && delayed_slot;
  assign candidate = ((state == RUNNING) || begins) && delayed_valid && observed_valid;
  assign record = candidate && (candidate_count == 16'd0) && !stop;
  assign last = pair_count == 9'd255;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= IDLE;
      observed_valid <= 1'b0;
      delayed_valid <= 1'b0;
      delayed_slot <= 1'b0;
    end else begin
      observed_valid <= obs_valid;
      delayed_valid <= delayed_next.valid;
      delayed_slot <= delayed_next.slot;
      if (stop || (record && last))
        state <= IDLE;
      else if (state == IDLE && start)
        state <= ARMED;
      else if (begins)
        state <= RUNNING;
    end
  end

  always_ff @(posedge control_clk) begin
    observed_i <= obs_i;
    observed_q <= obs_q;
    delayed_i <= delayed_next.i;
    delayed_q <= delayed_next.q;
    delayed_position <= delayed_next.position;
    if (state == IDLE) begin
      pair_count <= '0;
      candidate_count <= '0;
    end else begin
      if (record)
        pair_count <= pair_count + 9'd1;
      if (candidate)
        candidate_count <= (candidate_count == spacing_last) ? 16'd0 : candidate_count + 16'd1;
    end
  end

  // Recorded pair
  logic [7:0] pair_address;
  logic       pair_last;
  logic       pair_clk;

  clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (record | rst),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_word <= {delayed_i, delayed_q, observed_i, observed_q, delayed_position};
    pair_address <= pair_count[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      mem_cap_valid <= 1'b0;
      mem_cap_done <= 1'b0;
    end else begin
      pair_valid <= record;
      pair_last <= record && last;
      mem_cap_valid <= pair_valid;
      mem_cap_done <= pair_last;
    end
  end

  // Buffer port, pairs first
  assign buffer_ce = pair_valid | port_read;
  assign buffer_we = pair_valid;
  assign buffer_addr = pair_valid ? pair_address : port_read_addr;
  assign buffer_wdata = pair_word;
  assign port_read_data = buffer_rdata;

endmodule
