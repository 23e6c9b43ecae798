`timescale 1ns / 1ps

// Partition testbench of etdfe_chain, for what the top cannot reach: write lane 1 and settings held through a reset

module etdfe_chain_tb;

  real period_ns = 1.0;
  logic core_clk = 0;
  logic rst_n = 0;
  longint unsigned cycle_now = 0;
  int unsigned error_count = 0;
  int unsigned check_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle_now <= cycle_now + 1;

  // Ports
  logic [11:0] in_i = 0;
  logic [11:0] in_q = 0;
  logic        in_valid = 0;
  logic        in_slot = 0;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        out_valid;
  logic [11:0] env_supply;
  logic        env_valid;
  logic [2:0]  cfg_offset = 0;
  logic        mem_wr0_valid = 0;
  logic [1:0]  mem_wr0_bank = 0;
  logic [7:0]  mem_wr0_addr = 0;
  logic [33:0] mem_wr0_data = 0;
  logic        mem_wr1_valid = 0;
  logic [1:0]  mem_wr1_bank = 0;
  logic [7:0]  mem_wr1_addr = 0;
  logic [33:0] mem_wr1_data = 0;
  logic        mem_rd_valid = 0;
  logic [1:0]  mem_rd_bank = 0;
  logic [7:0]  mem_rd_addr = 0;
  logic        mem_rd_done;
  logic [63:0] mem_rd_data;
  logic [7:0]  scan_out;

  etdfe_chain dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .in_i             (in_i),
    .in_q             (in_q),
    .in_valid         (in_valid),
    .in_slot          (in_slot),
    .out_i            (out_i),
    .out_q            (out_q),
    .out_valid        (out_valid),
    .env_supply       (env_supply),
    .env_valid        (env_valid),
    .obs_i            (12'd0),
    .obs_q            (12'd0),
    .obs_valid        (1'b0),
    .cfg_offset       (cfg_offset),
    .cfg_floor        (12'd0),
    .cfg_scale        (16'h1000),
    .cfg_supply_offset(12'd0),
    .cfg_fraction     (8'd0),
    .cfg_loop_delay   (4'd0),
    .cfg_decimation   (16'd16),
    .mem_wr0_valid    (mem_wr0_valid),
    .mem_wr0_bank     (mem_wr0_bank),
    .mem_wr0_addr     (mem_wr0_addr),
    .mem_wr0_data     (mem_wr0_data),
    .mem_wr1_valid    (mem_wr1_valid),
    .mem_wr1_bank     (mem_wr1_bank),
    .mem_wr1_addr     (mem_wr1_addr),
    .mem_wr1_data     (mem_wr1_data),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_capture   (1'b0),
    .mem_rd_bank      (mem_rd_bank),
    .mem_rd_addr      (mem_rd_addr),
    .mem_rd_done      (mem_rd_done),
    .mem_rd_data      (mem_rd_data),
    .mem_cap_start    (1'b0),
    .mem_cap_stop     (1'b0),
    .mem_cap_valid    (),
    .mem_cap_done     (),
    .mem_swap_req     (1'b0),
    .mem_swap_commit  (),
    .mem_swap_done    (),
    .mem_set_valid    (),
    .mem_active_set   (),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d %s", cycle_now, message);
  endfunction

  // Valid inputs in flight, by the edge that took them
  longint unsigned taken[$];
  bit track = 0;
  int expected_latency = 45;

  always @(posedge core_clk) begin
    if (track && in_valid)
      taken.push_back(cycle_now + 1);
  end

  always @(negedge core_clk) begin
    if (track) begin
      check_count++;
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid unknown");
      end else if (out_valid) begin
        if (taken.size() == 0)
          fail("out_valid with no valid input in flight");
        else if (cycle_now - taken.pop_front() != expected_latency)
          fail($sformatf("out latency differs from %0d", expected_latency));
      end
      if (env_valid !== 1'b0 && env_valid !== 1'b1)
        fail("env_valid unknown");
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // A reset of two cycles while valid samples fill the line behind a held offset
  task automatic reset_in_traffic(logic [2:0] offset, int latency);
    cfg_offset = offset;
    expected_latency = latency;
    track = 1;
    in_valid = 1;
    repeat (60) begin
      in_i = 12'($urandom);
      in_q = 12'($urandom);
      @(negedge core_clk);
    end
    in_valid = 0;
    wait_cycles(8);
    track = 0;
    taken.delete();
    rst_n = 0;
    wait_cycles(2);
    rst_n = 1;
    for (int n = 0; n < 60; n++) begin
      check_count++;
      if (out_valid !== 1'b0 || env_valid !== 1'b0)
        fail($sformatf("offset %0d: out_valid %b, env_valid %b %0d cycles after a reset with no input since", $signed(offset),
                       out_valid, env_valid, n));
      @(negedge core_clk);
    end
  endtask

  // Table entries through both write lanes, read back through the shadow read port
  logic [33:0] written[4][256];
  bit          known[4][256];

  task automatic write_lanes(bit valid0, logic [1:0] bank0, logic [7:0] addr0, bit valid1, logic [1:0] bank1,
                             logic [7:0] addr1);
    mem_wr0_valid = valid0;
    mem_wr0_bank = bank0;
    mem_wr0_addr = addr0;
    mem_wr0_data = 34'({$urandom, $urandom});
    mem_wr1_valid = valid1;
    mem_wr1_bank = bank1;
    mem_wr1_addr = addr1;
    mem_wr1_data = 34'({$urandom, $urandom});
    if (valid0) begin
      written[bank0][addr0] = mem_wr0_data;
      known[bank0][addr0] = 1;
    end
    if (valid1) begin
      written[bank1][addr1] = mem_wr1_data;
      known[bank1][addr1] = 1;
    end
    @(negedge core_clk);
    mem_wr0_valid = 0;
    mem_wr1_valid = 0;
  endtask

  task automatic check_entry(logic [1:0] bank, logic [7:0] addr);
    int waited;
    mem_rd_valid = 1;
    mem_rd_bank = bank;
    mem_rd_addr = addr;
    @(negedge core_clk);
    mem_rd_valid = 0;
    waited = 1;
    while (mem_rd_done !== 1'b1 && waited < 8) begin
      @(negedge core_clk);
      waited++;
    end
    check_count++;
    if (waited != 3)
      fail($sformatf("shadow read of bank %0d address %0d answered after %0d cycles, expected 3", bank, addr, waited));
    else if (mem_rd_data !== {30'd0, written[bank][addr]})
      fail($sformatf("bank %0d address %0d reads 0x%09h, expected 0x%09h", bank, addr, mem_rd_data[33:0],
                     written[bank][addr]));
  endtask

  task automatic test_write_lanes();
    logic [7:0] addresses[4];
    addresses = '{8'h00, 8'h5A, 8'hA5, 8'hFF};
    // Each lane alone, in rising and falling bank order, then both lanes in one cycle as two lanes write
    for (int b = 0; b < 4; b++)
      write_lanes(0, 0, 0, 1, 2'(b), addresses[0]);
    for (int b = 3; b >= 0; b--)
      write_lanes(0, 0, 0, 1, 2'(b), addresses[1]);
    for (int b = 3; b >= 0; b--)
      write_lanes(1, 2'(b), addresses[2], 0, 0, 0);
    for (int b = 0; b < 4; b++)
      write_lanes(1, 2'(b), addresses[3], 1, 2'(b) ^ 2'd1, addresses[3]);
    for (int b = 0; b < 4; b++)
      write_lanes(1, 2'(b), addresses[0] + 8'd1, 1, 2'(b) ^ 2'd2, addresses[1] + 8'd1);
    wait_cycles(2);
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 256; a++)
        if (known[b][a])
          check_entry(2'(b), 8'(a));
  endtask

  initial begin
    longint unsigned limit;
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 256; a++)
        known[b][a] = 0;
    rst_n = 0;
    wait_cycles(6);
    rst_n = 1;
    wait_cycles(4);

    test_write_lanes();

    // -4 is taken as -3, and the supply flags see +3
    reset_in_traffic(3'b101, 48);
    reset_in_traffic(3'b100, 48);
    reset_in_traffic(3'b011, 45);

    $display("summary: %0d core cycles, %0d checks, %0d errors", cycle_now, check_count, error_count);
    $display("FIGURE cycles %0d", cycle_now);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle_now > 20000);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
