// Reset controller: both pin resets are synchronized on core_clk, which never
// stops. The AXI clock divider is cleared only while both are asserted, so a
// reset of one domain alone leaves axi_clk running. The clear waits until the
// registers on axi_clk have seen both resets, and after a synchronizer releases
// its functional resets are held at least four more core cycles, so those
// registers also see at least two edges in reset after the clear ends.

module reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  output logic divider_clear,
  output logic core_reset,
  output logic core_reset_n,
  output logic core_in_reset,
  output logic axi_reset
);

  logic core_sync;
  logic axi_sync;
  logic [2:0] core_history;
  logic [2:0] axi_history;
  logic core_stretched;
  logic axi_stretched;
  logic core_late;
  logic axi_phase;
  logic axi_update;

  // Synchronizers
  sync_reset u_core_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .rst_sync   (core_sync)
  );

  sync_reset u_axi_sync (
    .clk        (core_clk),
    .async_rst_n(axi_rst_n),
    .rst_sync   (axi_sync)
  );

  always_ff @(posedge core_clk) begin
    core_history <= {core_history[1:0], core_sync};
    axi_history <= {axi_history[1:0], axi_sync};
  end

  // Divider clear
  assign divider_clear = core_sync & (&core_history) & axi_sync & (&axi_history);

  // Release stretch
  assign core_stretched = core_sync | (|core_history);
  assign axi_stretched = axi_sync | (|axi_history);

  // The core logic's own reset follows the synchronizer by three cycles, one or
  // two behind core_in_reset, and is released no later. axi_regs raises ready
  // one AXI cycle ahead of the handshake, so a transfer it grants while
  // core_in_reset is low is taken before the core logic enters reset.
  assign core_late = core_history[1] | core_history[2];

  always_ff @(posedge core_clk) begin
    core_reset <= core_late;
    core_reset_n <= ~core_late;
  end

  // A copy of the divider register. The resets read by axi_regs change only
  // on core edges at which axi_clk does not rise, so a zero-delay simulation
  // samples them on axi_clk exactly as the silicon does.
  always_ff @(posedge core_clk) begin
    if (divider_clear)
      axi_phase <= 1'b0;
    else
      axi_phase <= ~axi_phase;
  end

  assign axi_update = axi_phase | divider_clear;

  always_ff @(posedge core_clk) begin
    if (axi_update) begin
      core_in_reset <= core_stretched;
      axi_reset <= axi_stretched;
    end
  end

endmodule
