// Reset controller: both pin resets are synchronized on core_clk, which never
// stops. While both are asserted, the AXI clock divider is held as soon as
// axi_regs reports its registers at their reset values, and a reset of one
// domain alone leaves axi_clk running. The first release clears the divider
// for one more cycle, and each functional reset is held at least four more
// core cycles, so the registers on axi_clk see two edges in reset after it.

module reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic regs_at_reset,
  output logic divider_clear,
  output logic core_reset,
  output logic core_reset_n,
  output logic core_in_reset,
  output logic axi_reset
);

  logic core_sync;
  logic axi_sync;
  logic both_sync;
  logic divider_hold;
  logic divider_release;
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

  // Divider clear. The hold waits for regs_at_reset rather than a count,
  // because any count can power up looking finished before axi_clk has risen
  // once. Until then a clear at each axi_clk fall keeps the clock running but
  // brings axi_phase into step after power-up. From a four-state power-up the
  // hold stays unknown, so the clear at the release makes the divider known.
  assign both_sync = core_sync & axi_sync;
  assign divider_hold = both_sync & (axi_phase | regs_at_reset);
  assign divider_release = core_history[0] & axi_history[0] & ~both_sync;
  assign divider_clear = divider_hold | divider_release;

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
