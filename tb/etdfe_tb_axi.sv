`timescale 1ns / 1ps

// AXI4-Lite master and protocol monitor, timed from the dut's s_axi_aclk

module etdfe_tb_axi
  import etdfe_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  output logic [15:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [15:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  // Inputs change in the core cycle after a rising s_axi_aclk and outputs are
  // read in the core cycle before the next one, both at the core falling edge.
  // Nothing is sampled on a clock edge, so the zero-delay netlist sees no race.

  // Limits in AXI cycles
  int handshake_limit = 64;
  int response_limit = 16;

  // Last transfer, for the tests
  int write_latency = 0;
  int longest_memory_latency = 0;
  int read_latency = 0;
  longint unsigned write_accept_cycle = 0;
  longint unsigned read_accept_cycle = 0;
  int unsigned timeouts = 0;

  bit write_busy = 0;
  bit read_busy = 0;

  // Monitor state
  int writes_open = 0;
  int reads_open = 0;
  bit monitor_on = 0;
  logic previous_awready = 0;
  logic previous_arready = 0;
  logic previous_bvalid = 0;
  logic previous_bready = 0;
  logic previous_rvalid = 0;
  logic previous_rready = 0;
  logic [1:0] previous_bresp = 0;
  logic [1:0] previous_rresp = 0;
  logic [31:0] previous_rdata = 0;
  int unsigned write_accepts = 0;
  int unsigned read_accepts = 0;
  int unsigned stray_responses = 0;

  initial begin
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
  end

  // Monitor at every sample point
  always @(negedge core_clk) begin
    if (!s_axi_aresetn) begin
      writes_open = 0;
      reads_open = 0;
      previous_awready = 0;
      previous_arready = 0;
      previous_bvalid = 0;
      previous_rvalid = 0;
    end else if (s_axi_aclk === 1'b0 && monitor_on) begin
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("s_axi_awready %b and s_axi_wready %b differ", s_axi_awready, s_axi_wready));
      if (s_axi_awready === 1'b1 && previous_awready === 1'b1)
        fail("s_axi_awready high for more than one cycle");
      if (s_axi_arready === 1'b1 && previous_arready === 1'b1)
        fail("s_axi_arready high for more than one cycle");
      if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
        fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
      if (previous_rvalid && !previous_rready && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp
                                                  || s_axi_rdata !== previous_rdata))
        fail("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before s_axi_rready");

      if (s_axi_bvalid === 1'b1 && !(previous_bvalid && !previous_bready) && writes_open == 0) begin
        stray_responses++;
        fail("s_axi_bvalid with no write outstanding");
      end
      if (s_axi_rvalid === 1'b1 && !(previous_rvalid && !previous_rready) && reads_open == 0) begin
        stray_responses++;
        fail("s_axi_rvalid with no read outstanding");
      end

      // Handshakes on the coming edge
      if (s_axi_bvalid === 1'b1 && s_axi_bready && writes_open > 0)
        writes_open--;
      if (s_axi_rvalid === 1'b1 && s_axi_rready && reads_open > 0)
        reads_open--;
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1) begin
        if (writes_open + reads_open > 0)
          fail("write accepted while another transfer is open");
        writes_open++;
        write_accepts++;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        if (writes_open + reads_open > 0 && !(s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1))
          fail("read accepted while another transfer is open");
        else if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1)
          fail("read and write accepted on one edge");
        reads_open++;
        read_accepts++;
      end

      previous_awready = s_axi_awready;
      previous_arready = s_axi_arready;
      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rresp = s_axi_rresp;
      previous_rdata = s_axi_rdata;
    end
  end

  // Registers answer in the AXI cycle after the handshake, memories within 8
  function automatic void check_latency(logic [15:0] address, int latency, string kind);
    bit is_register;
    bit is_memory;
    is_register = address < 16'h0010 || (address >= 16'h0100 && address < 16'h0180);
    is_memory = (address[14:13] == 2'b10) || (address[14:11] == 4'b1100);
    check_count++;
    if (is_register && latency != 1)
      fail($sformatf("register %s of 0x%04h answered %0d AXI cycles after the handshake, expected 1", kind, address,
                     latency));
    if (is_memory && latency > 8)
      fail($sformatf("memory %s of 0x%04h answered %0d AXI cycles after the handshake, limit 8", kind, address,
                     latency));
    if (is_memory && latency > longest_memory_latency)
      longest_memory_latency = latency;
  endfunction

  // Core falling edge after a rising s_axi_aclk
  task automatic drive_point();
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (s_axi_aclk !== 1'b1 && waited < 100000);
  endtask

  // Core falling edge before a rising s_axi_aclk
  task automatic sample_point();
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (s_axi_aclk !== 1'b0 && waited < 100000);
  endtask

  task automatic perform_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               output logic [1:0] response);
    int count;
    bit accepted;

    write_busy = 1;
    response = 2'b01;

    drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;

    count = 0;
    accepted = 0;
    while (!accepted && count < handshake_limit) begin
      sample_point();
      count++;
      if (s_axi_aresetn && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        accepted = 1;
        write_accept_cycle = cycle_now + 1;
      end
    end
    drive_point();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;

    if (!accepted) begin
      timeouts++;
      fail($sformatf("write to 0x%04h not accepted within %0d AXI cycles", address, handshake_limit));
      write_busy = 0;
      return;
    end

    count = 0;
    while (count < response_limit) begin
      sample_point();
      count++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        write_latency = count;
        break;
      end
    end
    if (response === 2'b01) begin
      timeouts++;
      fail($sformatf("no write response from 0x%04h within %0d AXI cycles", address, response_limit));
    end else begin
      check_latency(address, write_latency, "write");
    end
    write_busy = 0;
  endtask

  task automatic perform_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int count;
    bit accepted;

    read_busy = 1;
    response = 2'b01;
    data = 32'hxxxx_xxxx;

    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;

    count = 0;
    accepted = 0;
    while (!accepted && count < handshake_limit) begin
      sample_point();
      count++;
      if (s_axi_aresetn && s_axi_arready === 1'b1) begin
        accepted = 1;
        read_accept_cycle = cycle_now + 1;
      end
    end
    drive_point();
    s_axi_arvalid = 0;

    if (!accepted) begin
      timeouts++;
      fail($sformatf("read of 0x%04h not accepted within %0d AXI cycles", address, handshake_limit));
      read_busy = 0;
      return;
    end

    count = 0;
    while (count < response_limit) begin
      sample_point();
      count++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        read_latency = count;
        break;
      end
    end
    if (response === 2'b01) begin
      timeouts++;
      fail($sformatf("no read response from 0x%04h within %0d AXI cycles", address, response_limit));
    end else begin
      check_latency(address, read_latency, "read");
    end
    read_busy = 0;
  endtask

  // One process runs each channel, so the protocol code exists once however many tests call it
  bit write_posted = 0;
  bit write_finished = 0;
  bit write_claimed = 0;
  logic [15:0] posted_write_address = 0;
  logic [31:0] posted_write_data = 0;
  logic [3:0] posted_write_strobes = 0;
  logic [1:0] write_result = 0;
  bit read_posted = 0;
  bit read_finished = 0;
  bit read_claimed = 0;
  logic [15:0] posted_read_address = 0;
  logic [31:0] read_result_data = 0;
  logic [1:0] read_result = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (write_posted) begin
        perform_write(posted_write_address, posted_write_data, posted_write_strobes, write_result);
        write_posted = 0;
        write_finished = 1;
      end
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      if (read_posted) begin
        perform_read(posted_read_address, read_result_data, read_result);
        read_posted = 0;
        read_finished = 1;
      end
    end
  end

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    while (write_claimed)
      @(negedge core_clk);
    write_claimed = 1;
    posted_write_address = address;
    posted_write_data = data;
    posted_write_strobes = strobes;
    write_posted = 1;
    while (!write_finished)
      @(negedge core_clk);
    response = write_result;
    write_finished = 0;
    write_claimed = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    while (read_claimed)
      @(negedge core_clk);
    read_claimed = 1;
    posted_read_address = address;
    read_posted = 1;
    while (!read_finished)
      @(negedge core_clk);
    data = read_result_data;
    response = read_result;
    read_finished = 0;
    read_claimed = 0;
  endtask

  // Address phase alone, for the reset tests that cut a transfer short; returns one core
  // cycle after the handshake edge
  task automatic read_address_only(input logic [15:0] address);
    int count;
    bit accepted;
    read_busy = 1;
    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    count = 0;
    accepted = 0;
    while (!accepted && count < handshake_limit) begin
      sample_point();
      count++;
      if (s_axi_arready === 1'b1) begin
        accepted = 1;
        read_accept_cycle = cycle_now + 1;
      end
    end
    if (!accepted)
      fail($sformatf("read of 0x%04h not accepted within %0d AXI cycles", address, handshake_limit));
    drive_point();
    s_axi_arvalid = 0;
  endtask

  task automatic write_address_only(input logic [15:0] address, input logic [31:0] data);
    int count;
    bit accepted;
    write_busy = 1;
    drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    count = 0;
    accepted = 0;
    while (!accepted && count < handshake_limit) begin
      sample_point();
      count++;
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        accepted = 1;
        write_accept_cycle = cycle_now + 1;
      end
    end
    if (!accepted)
      fail($sformatf("write to 0x%04h not accepted within %0d AXI cycles", address, handshake_limit));
    drive_point();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
  endtask

  // Valids held until the slave raises its readies, for the tests that cut a transfer off with an
  // AXI reset before its handshake. Returns with the valids still high, at the core falling edge
  // right after the s_axi_aclk edge that raised the readies when early is set, else at the one
  // before the handshake edge.
  task automatic offer_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input bit early, output bit ready);
    int count;
    drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    ready = 0;
    count = 0;
    while (!ready && count < 2 * handshake_limit) begin
      @(negedge core_clk);
      count++;
      ready = s_axi_aclk === early && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    end
  endtask

  task automatic offer_read(input logic [15:0] address, input bit early, output bit ready);
    int count;
    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    ready = 0;
    count = 0;
    while (!ready && count < 2 * handshake_limit) begin
      @(negedge core_clk);
      count++;
      ready = s_axi_aclk === early && s_axi_arready === 1'b1;
    end
  endtask

  // Response phase alone; got stays low when nothing comes within the limit
  task automatic read_response(input int limit, output logic [31:0] data, output logic [1:0] response,
                               output bit got);
    int count;
    got = 0;
    count = 0;
    while (!got && count < limit) begin
      sample_point();
      count++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        got = 1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
    end
    read_busy = 0;
  endtask

  task automatic write_response(input int limit, output logic [1:0] response, output bit got);
    int count;
    got = 0;
    count = 0;
    while (!got && count < limit) begin
      sample_point();
      count++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        got = 1;
        response = s_axi_bresp;
      end
    end
    write_busy = 0;
  endtask

  // Drop every valid at once, as a master does when its reset is asserted
  task automatic release_bus();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    write_busy = 0;
    read_busy = 0;
  endtask

endmodule
