`timescale 1ns / 1ps

// Two-state power-up check of etdfe_top for Verilator

module power_up_tb;

  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic        s_axi_aresetn = 1;
  logic [11:0] ch0_in_i = 0, ch0_in_q = 0, ch1_in_i = 0, ch1_in_q = 0;
  logic        ch0_in_valid = 0, ch0_in_slot = 0, ch1_in_valid = 0, ch1_in_slot = 0;
  logic [11:0] ch0_obs_i = 0, ch0_obs_q = 0, ch1_obs_i = 0, ch1_obs_q = 0;
  logic        ch0_obs_valid = 0, ch1_obs_valid = 0;
  logic [15:0] s_axi_awaddr = 0, s_axi_araddr = 0;
  logic        s_axi_awvalid = 0, s_axi_wvalid = 0, s_axi_bready = 1, s_axi_arvalid = 0, s_axi_rready = 1;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [31:0] scan_in = 0;

  wire [11:0] ch0_out_i, ch0_out_q, ch1_out_i, ch1_out_q, ch0_env_supply, ch1_env_supply;
  wire        ch0_out_valid, ch0_env_valid, ch1_out_valid, ch1_env_valid;
  wire        s_axi_aclk, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0]  s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [31:0] scan_out;

  etdfe_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ch0_in_i       (ch0_in_i),
    .ch0_in_q       (ch0_in_q),
    .ch0_in_valid   (ch0_in_valid),
    .ch0_in_slot    (ch0_in_slot),
    .ch0_out_i      (ch0_out_i),
    .ch0_out_q      (ch0_out_q),
    .ch0_out_valid  (ch0_out_valid),
    .ch0_env_supply (ch0_env_supply),
    .ch0_env_valid  (ch0_env_valid),
    .ch0_obs_i      (ch0_obs_i),
    .ch0_obs_q      (ch0_obs_q),
    .ch0_obs_valid  (ch0_obs_valid),
    .ch1_in_i       (ch1_in_i),
    .ch1_in_q       (ch1_in_q),
    .ch1_in_valid   (ch1_in_valid),
    .ch1_in_slot    (ch1_in_slot),
    .ch1_out_i      (ch1_out_i),
    .ch1_out_q      (ch1_out_q),
    .ch1_out_valid  (ch1_out_valid),
    .ch1_env_supply (ch1_env_supply),
    .ch1_env_valid  (ch1_env_valid),
    .ch1_obs_i      (ch1_obs_i),
    .ch1_obs_q      (ch1_obs_q),
    .ch1_obs_valid  (ch1_obs_valid),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // Power-up state of the reset controller, the divider and the divider's copy.
  // Bits 1:0 are the core synchronizer's second and third stages, 3:2 the AXI
  // synchronizer's, then core_history, axi_history, axi_phase, the divider,
  // core_in_reset and axi_reset.
  localparam int STATE_BITS = 14;
  logic [STATE_BITS-1:0] chosen_state = 0;

  // Written straight into the flops, because a force would hold them through the first
  // edges and a release in this simulator puts back the value from before the force
  task automatic set_state();
    dut.u_reset.u_core_sync.second_stage = chosen_state[0];
    dut.u_reset.u_core_sync.third_stage = chosen_state[1];
    dut.u_reset.u_axi_sync.second_stage = chosen_state[2];
    dut.u_reset.u_axi_sync.third_stage = chosen_state[3];
    dut.u_reset.core_history = chosen_state[6:4];
    dut.u_reset.axi_history = chosen_state[9:7];
    dut.u_reset.axi_phase = chosen_state[10];
    dut.u_divider.divided = chosen_state[11];
    dut.u_reset.core_in_reset = chosen_state[12];
    dut.u_reset.axi_reset = chosen_state[13];
  endtask

  function automatic string state_text(logic [STATE_BITS-1:0] state);
    return {$sformatf("core sync stages %b%b, AXI sync stages %b%b, ", state[0], state[1], state[2], state[3]),
            $sformatf("core_history %b, axi_history %b, axi_phase %b, ", state[6:4], state[9:7], state[10]),
            $sformatf("divider %b, core_in_reset %b, axi_reset %b", state[11], state[12], state[13])};
  endfunction

  // Errors are counted per power-up, and the first two of each are printed
  string label = "";
  int unsigned state_errors = 0;
  int unsigned printed = 0;

  function automatic void fail(string message);
    state_errors++;
    if (state_errors <= 2 && printed < 400) begin
      printed++;
      $display("ERROR %s, %0t: %s", label, $realtime, message);
    end
  endfunction

  function automatic void check_handshakes(string when);
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000)
      fail($sformatf("%s: awready %b, wready %b, arready %b, bvalid %b, rvalid %b", when, s_axi_awready,
                     s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endfunction

  // Settings as axi_regs drives them, against the register map's reset values
  function automatic void check_settings(string when);
    for (int c = 0; c < 2; c++) begin
      if (dut.cfg_enable[c] !== 3'd0 || dut.cfg_offset[c] !== 3'd0 || dut.cfg_floor[c] !== 12'd0
          || dut.cfg_scale[c] !== 16'h1000 || dut.cfg_supply_offset[c] !== 12'd0 || dut.cfg_fraction[c] !== 8'd0
          || dut.cfg_loop_delay[c] !== 4'd0 || dut.cfg_decimation[c] !== 16'd16
          || dut.cfg_gain_inv[c] !== 16'h4000 || dut.cfg_forget[c] !== 3'd0 || dut.cfg_ridge[c] !== 32'd0
          || dut.cfg_pivot_min[c] !== 32'd0)
        fail({$sformatf("%s: chain %0d settings not at reset: enable %h, offset %h, floor %h, scale %h, ", when, c,
                        dut.cfg_enable[c], dut.cfg_offset[c], dut.cfg_floor[c], dut.cfg_scale[c]),
              $sformatf("supply offset %h, fraction %h, loop delay %h, decimation %h, ", dut.cfg_supply_offset[c],
                        dut.cfg_fraction[c], dut.cfg_loop_delay[c], dut.cfg_decimation[c]),
              $sformatf("gain_inv %h, forget %h, ridge %h, pivot_min %h", dut.cfg_gain_inv[c], dut.cfg_forget[c],
                        dut.cfg_ridge[c], dut.cfg_pivot_min[c])});
    end
  endfunction

  // AXI master. Inputs change at the core falling edge after a rising s_axi_aclk
  // and outputs are read at the one before the next rising edge.
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int RESPONSE_LIMIT = 16;

  task automatic drive_point();
    int waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (s_axi_aclk !== 1'b1 && waited < 200);
  endtask

  task automatic sample_point();
    int waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (s_axi_aclk !== 1'b0 && waited < 200);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input bit wait_response,
                            output bit answered);
    int count;
    answered = 0;
    drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    count = 0;
    do begin
      sample_point();
      count++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && count < HANDSHAKE_LIMIT);
    drive_point();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    if (count >= HANDSHAKE_LIMIT) begin
      fail($sformatf("write to 0x%04h not accepted", address));
      return;
    end
    if (!wait_response)
      return;
    count = 0;
    do begin
      sample_point();
      count++;
    end while (s_axi_bvalid !== 1'b1 && count < RESPONSE_LIMIT);
    if (s_axi_bvalid !== 1'b1)
      fail($sformatf("no response to the write to 0x%04h", address));
    else if (s_axi_bresp !== 2'd0)
      fail($sformatf("write to 0x%04h answered %0d", address, s_axi_bresp));
    else
      answered = 1;

    // Past the edge that takes the response
    drive_point();
  endtask

  task automatic read_word(input logic [15:0] address, input bit wait_response, output logic [31:0] data,
                           output bit answered);
    int count;
    answered = 0;
    data = 0;
    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    count = 0;
    do begin
      sample_point();
      count++;
    end while (s_axi_arready !== 1'b1 && count < HANDSHAKE_LIMIT);
    drive_point();
    s_axi_arvalid = 0;
    if (count >= HANDSHAKE_LIMIT) begin
      fail($sformatf("read of 0x%04h not accepted", address));
      return;
    end
    if (!wait_response)
      return;
    count = 0;
    do begin
      sample_point();
      count++;
    end while (s_axi_rvalid !== 1'b1 && count < RESPONSE_LIMIT);
    if (s_axi_rvalid !== 1'b1)
      fail($sformatf("no response to the read of 0x%04h", address));
    else if (s_axi_rresp !== 2'd0)
      fail($sformatf("read of 0x%04h answered %0d", address, s_axi_rresp));
    else begin
      data = s_axi_rdata;
      answered = 1;
    end
    drive_point();
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit answered;
    read_word(address, 1, data, answered);
    if (answered && data !== expected)
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Both pins fall before the next core_clk edge, stay low for 16 edges and rise together
  int unsigned step = 0;

  task automatic power_up(input bit chosen);
    logic [31:0] data;
    bit answered;
    int rising;
    int polls;
    logic [11:0] floor_value;

    state_errors = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 1;
    s_axi_rready = 1;
    if (chosen)
      set_state();
    core_rst_n = 0;
    s_axi_aresetn = 0;

    // A pin reset reaches the logic within five core cycles, and s_axi_aclk is held low from six
    for (int edges = 1; edges <= 16; edges++) begin
      @(negedge core_clk);
      if (edges >= 5)
        check_handshakes($sformatf("%0d core edges into the reset", edges));
      if (edges >= 6) begin
        if (s_axi_aclk !== 1'b0)
          fail($sformatf("s_axi_aclk is %b %0d core edges into the reset", s_axi_aclk, edges));
        check_settings($sformatf("%0d core edges into the reset", edges));
      end
    end
    core_rst_n = 1;
    s_axi_aresetn = 1;

    // Idle bus after the release; a rising s_axi_aclk shows at the falling core edge after it
    rising = 0;
    repeat (40) begin
      @(negedge core_clk);
      check_handshakes("idle after the release");
      if (s_axi_aclk === 1'b1)
        rising++;
    end
    if (rising < 16)
      fail($sformatf("s_axi_aclk rose %0d times in the 40 core cycles after the release", rising));

    // First transfers: ID, STATUS until the core domain is out of reset, settings
    read_word(16'h0000, 1, data, answered);
    if (answered && (data[31:8] !== 24'hE7DF01 || (data[7:0] !== 8'd1 && data[7:0] !== 8'd2)))
      fail($sformatf("ID reads 0x%08h", data));
    polls = 0;
    do begin
      read_word(16'h0004, 1, data, answered);
      polls++;
    end while (answered && data[0] !== 1'b0 && polls < 20);
    if (answered && data !== 32'd0)
      fail($sformatf("STATUS reads 0x%08h after the release", data));
    check_read(16'h010C, 32'h1000, "SUPPLY_SCALE of chain 0");
    check_read(16'h015C, 32'd16, "DECIMATION of chain 1");
    floor_value = 12'(step * 37 + 1);
    write_word(16'h0108, {20'd0, floor_value}, 1, answered);
    write_word(16'h010C, 32'h0000_0000, 1, answered);
    write_word(16'h0160, 32'h0000_7FFF, 1, answered);
    check_read(16'h0108, {20'd0, floor_value}, "FLOOR of chain 0 written");
    check_read(16'h010C, 32'h0000_0000, "SUPPLY_SCALE of chain 0 written");

    // Leave a response waiting for the next power-up
    if (step % 2 == 0) begin
      s_axi_bready = 0;
      write_word(16'h0114, 32'h0000_00A5, 0, answered);
    end else begin
      s_axi_rready = 0;
      read_word(16'h0128, 0, data, answered);
    end
    repeat (6) @(negedge core_clk);
    if (s_axi_bvalid !== 1'b1 && s_axi_rvalid !== 1'b1)
      fail("no response waiting for the master");
    step++;
  endtask

  int first_state = 0;
  int state_count = 0;
  int unsigned failed_states = 0;

  initial begin
    void'($value$plusargs("first_state=%d", first_state));
    void'($value$plusargs("state_count=%d", state_count));

    // The design's assertions hold only once a reset has acted
    $assertoff;
    $timeformat(-9, 1, " ns", 0);
    #0.1;
    chosen_state = {dut.u_reset.axi_reset, dut.u_reset.core_in_reset, dut.u_divider.divided, dut.u_reset.axi_phase,
                    dut.u_reset.axi_history, dut.u_reset.core_history, dut.u_reset.u_axi_sync.third_stage,
                    dut.u_reset.u_axi_sync.second_stage, dut.u_reset.u_core_sync.third_stage,
                    dut.u_reset.u_core_sync.second_stage};
    label = $sformatf("power-up from random values, state %0d (%s)", chosen_state, state_text(chosen_state));
    power_up(0);
    $asserton;
    if (state_errors != 0)
      failed_states++;

    // From each chosen state of the reset controller, with axi_regs left mid-transfer
    for (int state = first_state; state < first_state + state_count; state++) begin
      chosen_state = STATE_BITS'(state);
      label = $sformatf("state %0d (%s)", state, state_text(chosen_state));
      power_up(1);
      if (state_errors != 0) begin
        failed_states++;
        if (failed_states <= 400)
          $display("FAILED %s", label);
      end
    end

    if (failed_states == 0)
      $display("POWER-UP PASS %0d states", state_count + 1);
    else
      $display("POWER-UP FAIL %0d of %0d states", failed_states, state_count + 1);
    $finish;
  end

endmodule
