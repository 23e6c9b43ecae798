// Table swap: commit at stage 0, active set, set valid and done tracking
//
// The request pin is registered twice, so a request driven by the engine after edge E
// is seen from edge E + 2 on. The first valid sample with in_slot high that the stage 0
// register takes at an edge N >= E + 2 commits. Counts at the pins, for that sample:
//   mem_swap_commit   high from edge N + 1 to N + 2 (the engine registers it at N + 2)
//   mem_active_set    flips at edge N + 1, mem_set_valid is set at edge N + 1
//   mem_swap_done     high from edge N + 39 to N + 40, when the sample has left
//                     table_read (stage 38) and the old set is the shadow again
// From edge N + 1 to N + 39 the request is ignored. The commit travels down the pipeline
// as a marker on its sample, and the marker flips the datapath set at stage 33.

module swap_control (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic swap_request,
  input  logic sample_valid,
  input  logic sample_slot,
  input  logic done_marker,
  output logic commit,
  output logic active_set,
  output logic mem_swap_commit,
  output logic mem_swap_done,
  output logic mem_set_valid,
  output logic mem_active_set
);

  // Request, two registers from the pin
  logic request_pin;
  logic request_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pin <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request_pin <= swap_request;
      request_seen <= request_pin;
    end
  end

  // Swap state behind its gate
  logic busy;
  logic set_valid;
  logic state_clk;

  assign commit = sample_valid & sample_slot & request_seen & ~busy;

  clock_gate u_state_gate (
    .clk        (clk),
    .enable     (commit | done_marker | rst),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      busy <= 1'b0;
      active_set <= 1'b0;
      set_valid <= 1'b0;
    end else if (commit) begin
      busy <= 1'b1;
      active_set <= ~active_set;
      set_valid <= 1'b1;
    end else begin
      busy <= 1'b0;
    end
  end

  // Pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_swap_commit <= 1'b0;
      mem_swap_done <= 1'b0;
    end else begin
      mem_swap_commit <= commit;
      mem_swap_done <= done_marker;
    end
  end

  assign mem_set_valid = set_valid;
  assign mem_active_set = active_set;

endmodule
