`timescale 1ns / 1ps

// Four-state reset check of etdfe_top for Icarus Verilog

module four_state_tb;

  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        s_axi_aresetn = 0;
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

  // Control outputs, each checked at every core falling edge once checking is on
  bit checking = 0;
  integer unknown_count = 0;
  integer check_count = 0;
  integer error_count = 0;
  string phase = "power-up";

  bit seen_unknown[13];
  integer unknown_cycles[13];
  string unknown_name[13];

  initial
    for (integer k = 0; k < 13; k = k + 1) begin
      seen_unknown[k] = 0;
      unknown_cycles[k] = 0;
    end

  // Each signal is named once, at its first unknown value, and counted after that
  task automatic report(input integer index, input string name, input logic [23:0] value, input integer width);
    if (^value === 1'bx) begin
      unknown_count = unknown_count + 1;
      unknown_cycles[index] = unknown_cycles[index] + 1;
      unknown_name[index] = name;
      if (!seen_unknown[index] && width == 1)
        $display("UNKNOWN %s = %b at %0t ns (%s)", name, value[0], $time, phase);
      else if (!seen_unknown[index] && width == 2)
        $display("UNKNOWN %s = %b at %0t ns (%s)", name, value[1:0], $time, phase);
      else if (!seen_unknown[index])
        $display("UNKNOWN %s = %b at %0t ns (%s)", name, value, $time, phase);
      seen_unknown[index] = 1;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_count = check_count + 1;
      report(0, "ch0_out_valid", {23'd0, ch0_out_valid}, 1);
      report(1, "ch0_env_valid", {23'd0, ch0_env_valid}, 1);
      report(2, "ch1_out_valid", {23'd0, ch1_out_valid}, 1);
      report(3, "ch1_env_valid", {23'd0, ch1_env_valid}, 1);
      report(4, "s_axi_awready", {23'd0, s_axi_awready}, 1);
      report(5, "s_axi_wready", {23'd0, s_axi_wready}, 1);
      report(6, "s_axi_bvalid", {23'd0, s_axi_bvalid}, 1);
      report(7, "s_axi_arready", {23'd0, s_axi_arready}, 1);
      report(8, "s_axi_rvalid", {23'd0, s_axi_rvalid}, 1);
      report(9, "s_axi_bresp", {22'd0, s_axi_bresp}, 2);
      report(10, "s_axi_rresp", {22'd0, s_axi_rresp}, 2);
      report(11, "s_axi_aclk", {23'd0, s_axi_aclk}, 1);
      report(12, "scan_out", scan_out, 32);
    end
  end

  // Inputs change at the core falling edge, so nothing races the design's edges
  task automatic cycles(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output bit answered);
    integer waited;
    answered = 0;
    data = 32'hx;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited = waited + 1;
    end while (s_axi_aclk !== 1'b1 && waited < 100);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    while (waited < 100) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (s_axi_aclk === 1'b0 && s_axi_arready === 1'b1)
        break;
    end
    do begin
      @(negedge core_clk);
      waited = waited + 1;
    end while (s_axi_aclk !== 1'b1 && waited < 100);
    s_axi_arvalid = 0;
    while (waited < 100) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (s_axi_aclk === 1'b0 && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        answered = 1;
        break;
      end
    end
  endtask

  // Settings must read back known and at their reset values
  task automatic check_settings(input string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit answered;
    for (integer c = 0; c < 2; c = c + 1)
      for (integer k = 0; k < 12; k = k + 1) begin
        case (4 * k)
          'h0C: expected = 32'h1000;
          'h1C: expected = 32'd16;
          'h20: expected = 32'h4000;
          default: expected = 32'd0;
        endcase
        read_register(16'h0100 + 16'h40 * c[15:0] + 16'(4 * k), data, answered);
        if (!answered) begin
          error_count = error_count + 1;
          $display("SETTING 0x%04h not answered (%s)", 16'h0100 + 16'h40 * c[15:0] + 16'(4 * k), what);
        end else if (data !== expected) begin
          error_count = error_count + 1;
          $display("SETTING 0x%04h reads %h, expected %h (%s)", 16'h0100 + 16'h40 * c[15:0] + 16'(4 * k), data,
                   expected, what);
        end
      end
  endtask

  task automatic traffic(input integer count);
    for (integer n = 0; n < count; n = n + 1) begin
      ch0_in_valid = n[0];
      ch1_in_valid = 1;
      ch0_in_i = 12'(n * 37);
      ch0_in_q = 12'(n * 91);
      ch1_in_i = 12'(-n * 53);
      ch1_in_q = 12'(n * 7);
      ch0_in_slot = (n % 16 == 3);
      @(negedge core_clk);
    end
    ch0_in_valid = 0;
    ch1_in_valid = 0;
    ch0_in_slot = 0;
  endtask

  string scenario = "together";

  // A stopped s_axi_aclk must end the run, not hang it
  initial begin
    #100000;
    $display("FOUR-STATE FAIL %s: no end after 100 us (phase %s)", scenario, phase);
    $finish;
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "together";

    // Power-up with both resets low
    cycles(20);
    if (scenario == "core_last") begin
      s_axi_aresetn = 1;
      cycles(15);
      core_rst_n = 1;
    end else if (scenario == "axi_last") begin
      core_rst_n = 1;
      cycles(15);
      s_axi_aresetn = 1;
    end else begin
      core_rst_n = 1;
      s_axi_aresetn = 1;
    end
    cycles(12);
    checking = 1;
    phase = "after power-up";
    check_settings("after power-up");
    traffic(120);
    cycles(60);

    phase = "core reset alone";
    core_rst_n = 0;
    cycles(20);
    core_rst_n = 1;
    cycles(12);
    phase = "after a core reset alone";
    check_settings("after a core reset alone");
    traffic(120);
    cycles(60);

    phase = "AXI reset alone";
    s_axi_aresetn = 0;
    cycles(20);
    s_axi_aresetn = 1;
    cycles(12);
    phase = "after an AXI reset alone";
    check_settings("after an AXI reset alone");
    traffic(60);
    cycles(60);

    phase = "both resets";
    core_rst_n = 0;
    s_axi_aresetn = 0;
    cycles(20);
    core_rst_n = 1;
    s_axi_aresetn = 1;
    cycles(12);
    phase = "after both resets";
    check_settings("after both resets");
    traffic(60);
    cycles(60);

    if (unknown_count == 0 && error_count == 0 && check_count > 0)
      $display("FOUR-STATE PASS %s: %0d cycles checked", scenario, check_count);
    else begin
      for (integer k = 0; k < 13; k = k + 1)
        if (seen_unknown[k])
          $display("UNKNOWN %s in %0d of %0d cycles checked", unknown_name[k], unknown_cycles[k], check_count);
      $display("FOUR-STATE FAIL %s: %0d unknown control output values, %0d setting errors", scenario,
               unknown_count, error_count);
    end
    $finish;
  end

endmodule
