// Reset synchronizer: a stage cleared by the pin, then two plain stages

module sync_reset (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_sync
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // The only kind of asynchronous clear in the design. This flop stays out of
  // the scan chains.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      first_stage <= 1'b0;
    else
      first_stage <= 1'b1;
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  assign rst_sync = ~third_stage;

endmodule
