`timescale 1ns / 1ps

// Self-checking testbench of etdfe_top

module etdfe_tb;
  import etdfe_tb_pkg::*;

  localparam int MAX_LINES = 1 << 15;
  localparam int MAX_SETUP = 4096;
  localparam int MAX_ACTIONS = 64;

  // Clock and resets
  real period_ns = 1.0;
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic s_axi_aresetn = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core_clk period %0.3f ns", period_ns);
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
  logic [11:0] ch0_in_i, ch0_in_q, ch1_in_i, ch1_in_q;
  logic        ch0_in_valid, ch0_in_slot, ch1_in_valid, ch1_in_slot;
  logic [11:0] ch0_out_i, ch0_out_q, ch1_out_i, ch1_out_q;
  logic        ch0_out_valid, ch1_out_valid;
  logic [11:0] ch0_env_supply, ch1_env_supply;
  logic        ch0_env_valid, ch1_env_valid;
  logic [11:0] ch0_obs_i, ch0_obs_q, ch1_obs_i, ch1_obs_q;
  logic        ch0_obs_valid, ch1_obs_valid;
  logic        s_axi_aclk;
  logic [15:0] s_axi_awaddr, s_axi_araddr;
  logic        s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready;
  logic [31:0] s_axi_wdata, s_axi_rdata;
  logic [3:0]  s_axi_wstrb;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic        s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [31:0] scan_in = 0;
  logic [31:0] scan_out;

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

  etdfe_tb_axi u_axi (
    .core_clk      (core_clk),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  etdfe_tb_chain #(.CHAIN(0)) u_chain0 (
    .core_clk   (core_clk),
    .in_i       (ch0_in_i),
    .in_q       (ch0_in_q),
    .in_valid   (ch0_in_valid),
    .in_slot    (ch0_in_slot),
    .obs_i      (ch0_obs_i),
    .obs_q      (ch0_obs_q),
    .obs_valid  (ch0_obs_valid),
    .out_i      (ch0_out_i),
    .out_q      (ch0_out_q),
    .out_valid  (ch0_out_valid),
    .env_supply (ch0_env_supply),
    .env_valid  (ch0_env_valid)
  );

  etdfe_tb_chain #(.CHAIN(1)) u_chain1 (
    .core_clk   (core_clk),
    .in_i       (ch1_in_i),
    .in_q       (ch1_in_q),
    .in_valid   (ch1_in_valid),
    .in_slot    (ch1_in_slot),
    .obs_i      (ch1_obs_i),
    .obs_q      (ch1_obs_q),
    .obs_valid  (ch1_obs_valid),
    .out_i      (ch1_out_i),
    .out_q      (ch1_out_q),
    .out_valid  (ch1_out_valid),
    .env_supply (ch1_env_supply),
    .env_valid  (ch1_env_valid)
  );

  // s_axi_aclk must change on every core edge outside a full reset
  bit aclk_watch = 0;
  logic previous_aclk = 0;
  int unsigned aclk_errors = 0;

  always @(negedge core_clk) begin
    if (aclk_watch && (s_axi_aclk === previous_aclk || (s_axi_aclk !== 1'b0 && s_axi_aclk !== 1'b1))) begin
      aclk_errors++;
      if (aclk_errors <= 3)
        fail($sformatf("s_axi_aclk is %b on two core edges in a row", s_axi_aclk));
    end
    previous_aclk = s_axi_aclk;
  end

  // Settings as the register map should hold them
  logic [31:0] setting[2][12];
  int lanes = 1;
  string test_name = "";
  longint unsigned watchdog_cycles = 2_000_000;
  int refit_figure = 0;
  int point_figure = 0;

  function automatic logic [31:0] setting_reset(int offset);
    case (offset)
      SUPPLY_SCALE: return 32'h1000;
      DECIMATION:   return 32'd16;
      GAIN_INV:     return 32'h4000;
      default:      return 32'd0;
    endcase
  endfunction

  // Register contents after a write; ALIGN_OFFSET and SUPPLY_OFFSET are kept sign-extended
  function automatic logic [31:0] setting_written(int offset, logic [31:0] old, logic [31:0] data,
                                                  logic [3:0] strobes);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8 * b +: 8] = strobes[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    case (offset)
      ENABLE:        return {29'd0, merged[2:0]};
      ALIGN_OFFSET: begin
        if ($signed(merged) > 3)
          return 32'd3;
        if ($signed(merged) < -3)
          return -32'sd3;
        return merged;
      end
      FLOOR:         return {20'd0, merged[11:0]};
      SUPPLY_SCALE:  return {16'd0, merged[15:0]};
      SUPPLY_OFFSET: return {{20{merged[11]}}, merged[11:0]};
      FRACTION:      return {24'd0, merged[7:0]};
      LOOP_DELAY:    return {28'd0, merged[3:0]};
      DECIMATION:    return (merged < 16) ? 32'd16 : (merged > 65535) ? 32'd65535 : merged;
      GAIN_INV:      return {16'd0, merged[15:0]};
      FORGET:        return {29'd0, merged[2:0]};
      default:       return merged;
    endcase
  endfunction

  function automatic void settings_to_reset();
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 12; k++)
        setting[c][k] = setting_reset(4 * k);
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Register access; one process serves each direction, so the checks are compiled once
  bit write_posted = 0;
  bit write_finished = 0;
  bit write_claimed = 0;
  logic [15:0] posted_write_address = 0;
  logic [31:0] posted_write_data = 0;
  logic [3:0] posted_write_strobes = 0;
  logic [1:0] posted_write_expected = 0;
  string posted_write_what = "";

  bit read_posted = 0;
  bit read_finished = 0;
  bit read_claimed = 0;
  bit posted_read_compare = 0;
  logic [15:0] posted_read_address = 0;
  logic [1:0] posted_read_expected = 0;
  logic [31:0] posted_read_value = 0;
  logic [31:0] read_result = 0;
  string posted_read_what = "";

  initial begin
    forever begin
      @(negedge core_clk);
      if (write_posted) begin
        logic [1:0] response;
        u_axi.write(posted_write_address, posted_write_data, posted_write_strobes, response);
        check_count++;
        if (response !== posted_write_expected)
          fail($sformatf("%s: write 0x%08h to 0x%04h answered %0d, expected %0d", posted_write_what, posted_write_data,
                         posted_write_address, response, posted_write_expected));
        if (response === OKAY && posted_write_address >= 16'h0100 && posted_write_address < 16'h0180
            && posted_write_address[5:0] < 6'h30) begin
          int c;
          int k;
          c = int'(posted_write_address[6]);
          k = int'(posted_write_address[5:2]);
          setting[c][k] = setting_written(4 * k, setting[c][k], posted_write_data, posted_write_strobes);
        end
        write_posted = 0;
        write_finished = 1;
      end
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      if (read_posted) begin
        logic [1:0] response;
        u_axi.read(posted_read_address, read_result, response);
        check_count++;
        if (response !== posted_read_expected)
          fail($sformatf("%s: read of 0x%04h answered %0d, expected %0d", posted_read_what, posted_read_address,
                         response, posted_read_expected));
        else if (posted_read_compare && read_result !== posted_read_value)
          fail($sformatf("%s (0x%04h): got 0x%0h, expected 0x%0h", posted_read_what, posted_read_address,
                         read_result, posted_read_value));
        read_posted = 0;
        read_finished = 1;
      end
    end
  end

  task automatic write_word(logic [15:0] address, logic [31:0] data, logic [3:0] strobes,
                            logic [1:0] expected, string what);
    wait (!write_claimed);
    write_claimed = 1;
    posted_write_address = address;
    posted_write_data = data;
    posted_write_strobes = strobes;
    posted_write_expected = expected;
    posted_write_what = what;
    write_posted = 1;
    wait (write_finished);
    write_finished = 0;
    write_claimed = 0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    write_word(address, data, 4'hF, OKAY, "register write");
  endtask

  task automatic access_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected,
                             input bit compare, input logic [31:0] value, input string what);
    wait (!read_claimed);
    read_claimed = 1;
    posted_read_address = address;
    posted_read_expected = expected;
    posted_read_compare = compare;
    posted_read_value = value;
    posted_read_what = what;
    read_posted = 1;
    wait (read_finished);
    data = read_result;
    read_finished = 0;
    read_claimed = 0;
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected,
                           input string what);
    access_read(address, data, expected, 0, 0, what);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    access_read(address, data, OKAY, 0, 0, "register read");
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    access_read(address, data, OKAY, 1, expected, what);
  endtask

  task automatic check_settings(string what);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 12; k++)
        check_register(chain_register(c, 4 * k), setting[c][k], $sformatf("%s, chain %0d setting", what, c));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS_ADDR, status);
  endtask

  function automatic int chain_state(logic [31:0] status, int chain);
    return int'(status[8 + 4 * chain +: 3]);
  endfunction

  task automatic wait_state(int chain, int state, int limit, string what);
    logic [31:0] status;
    longint unsigned start;
    start = cycle_now;
    do begin
      read_status(status);
      if (chain_state(status, chain) == state)
        return;
    end while (cycle_now - start < limit);
    fail($sformatf("%s: chain %0d still %s after %0d cycles, expected %s", what, chain,
                   state_name(chain_state(status, chain)), limit, state_name(state)));
  endtask

  task automatic wait_both_idle(int limit, string what);
    logic [31:0] status;
    longint unsigned start;
    start = cycle_now;
    do begin
      read_status(status);
      if (chain_state(status, 0) == IDLE && chain_state(status, 1) == IDLE)
        return;
    end while (cycle_now - start < limit);
    fail($sformatf("%s: chains %s and %s after %0d cycles, expected IDLE", what,
                   state_name(chain_state(status, 0)), state_name(chain_state(status, 1)), limit));
  endtask

  task automatic check_state(int chain, int state, string what);
    logic [31:0] status;
    read_status(status);
    check_count++;
    if (chain_state(status, chain) != state)
      fail($sformatf("%s: chain %0d is %s, expected %s", what, chain, state_name(chain_state(status, chain)),
                     state_name(state)));
  endtask

  task automatic check_events(logic [31:0] expected, string what);
    check_register(EVENTS_ADDR, expected, $sformatf("%s, EVENTS", what));
  endtask

  task automatic clear_events();
    write_register(EVENTS_ADDR, 32'h0000_1F1F);
  endtask

  // Table and capture access
  function automatic logic [31:0] sign_extend17(logic [16:0] value);
    return {{15{value[16]}}, value};
  endfunction

  task automatic write_point(int chain, int point, logic [16:0] gain_i, logic [16:0] gain_q,
                             logic [1:0] expected, string what);
    write_word(table_address(chain, point, 0), {15'd0, gain_i}, 4'hF, expected, what);
    write_word(table_address(chain, point, 1), {15'd0, gain_q}, 4'hF, expected, what);
  endtask

  task automatic check_point(int chain, int point, logic [16:0] gain_i, logic [16:0] gain_q, string what);
    logic [31:0] data;
    read_word(table_address(chain, point, 0), data, OKAY, what);
    expect_equal($sformatf("%s, chain %0d point %0d I gain", what, chain, point), data, sign_extend17(gain_i));
    read_word(table_address(chain, point, 1), data, OKAY, what);
    expect_equal($sformatf("%s, chain %0d point %0d Q gain", what, chain, point), data, sign_extend17(gain_q));
  endtask

  // Resets, applied at a core falling edge
  task automatic quiet_monitors();
    u_chain0.check_outputs = 0;
    u_chain1.check_outputs = 0;
    u_chain0.accept_inputs = 0;
    u_chain1.accept_inputs = 0;
    u_chain0.flush();
    u_chain1.flush();
  endtask

  // Output checks start at a rising edge, so no falling edge sees them half set up
  task automatic arm_monitors();
    @(posedge core_clk);
    u_chain0.flush();
    u_chain1.flush();
    u_chain0.accept_inputs = 1;
    u_chain1.accept_inputs = 1;
    u_chain0.check_outputs = 1;
    u_chain1.check_outputs = 1;
    @(negedge core_clk);
  endtask

  task automatic restart_epochs();
    u_chain0.epoch = 0;
    u_chain1.epoch = 0;
    u_chain0.swap_armed = 0;
    u_chain1.swap_armed = 0;
    u_chain0.epoch_gain_i[0] = 17'd32768;
    u_chain0.epoch_gain_q[0] = 17'd0;
    u_chain1.epoch_gain_i[0] = 17'd32768;
    u_chain1.epoch_gain_q[0] = 17'd0;
  endtask

  task automatic wait_core_ready(string what);
    logic [31:0] status;
    longint unsigned start;
    start = cycle_now;
    do begin
      read_status(status);
    end while (status[0] !== 1'b0 && cycle_now - start < 200);
    check_count++;
    if (status[0] !== 1'b0)
      fail($sformatf("%s: STATUS still shows the core domain in reset", what));
  endtask

  task automatic full_reset(string what);
    @(negedge core_clk);
    u_chain0.mode = HOLD;
    u_chain1.mode = HOLD;
    u_chain0.drive(0);
    u_chain1.drive(0);
    u_chain0.loopback = 0;
    u_chain1.loopback = 0;
    u_chain0.drive_observation(0);
    u_chain1.drive_observation(0);
    u_chain0.value_check = 0;
    u_chain1.value_check = 0;
    aclk_watch = 0;
    u_axi.monitor_on = 0;
    quiet_monitors();
    core_rst_n = 0;
    s_axi_aresetn = 0;
    wait_cycles(16);
    core_rst_n = 1;
    s_axi_aresetn = 1;
    u_axi.monitor_on = 1;
    settings_to_reset();
    restart_epochs();
    wait_cycles(12);
    aclk_watch = 1;
    wait_core_ready(what);
  endtask

  // Test cases from the reference model
  logic [55:0] stream_lines[MAX_LINES];
  logic [55:0] obs_lines[MAX_LINES];
  logic [55:0] out_lines[MAX_LINES];
  logic [31:0] env_lines[MAX_LINES];
  logic [47:0] setup_lines[MAX_SETUP];
  logic [79:0] action_lines[MAX_ACTIONS];
  logic [33:0] table_lines[1024];
  logic [33:0] expect_table_lines[1024];
  logic [63:0] expect_capture_lines[256];
  bit env_skip[MAX_LINES];

  typedef struct {
    string name;
    int lines;
    int env_latency[2];
    int iq_latency[2];
    int offset_line[2][8];
    int offset_value[2][8];
    int offset_steps[2];
    int commits[2];
    int capture_start[2];
    int capture_last[2];
    string fit[2];
    int setup_count;
    int action_count;
    bit has_obs;
  } case_info_t;

  case_info_t info;

  // Disturbances during a stream, for particular runs
  bit minus_four = 0;
  bit refit_disturb = 0;
  int axi_reset_line = -1;
  int busy_probe_line = -1;
  int busy_probe_chain = 0;

  function automatic string case_path(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic int count_tokens(string text);
    int count;
    bit in_word;
    count = 0;
    in_word = 0;
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] == " " || text[k] == "\n" || text[k] == "\t") begin
        in_word = 0;
      end else if (!in_word) begin
        in_word = 1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic string token(string text, int index);
    int count;
    int first;
    bit in_word;
    count = -1;
    first = 0;
    in_word = 0;
    for (int k = 0; k <= text.len(); k++) begin
      bit blank;
      blank = (k == text.len()) || text[k] == " " || text[k] == "\n" || text[k] == "\t";
      if (blank && in_word) begin
        in_word = 0;
        if (count == index)
          return text.substr(first, k - 1);
      end else if (!blank && !in_word) begin
        in_word = 1;
        count++;
        first = k;
      end
    end
    return "";
  endfunction

  task automatic load_info(string name);
    int handle;
    string line;
    info.name = name;
    info.lines = 0;
    for (int c = 0; c < 2; c++) begin
      info.env_latency[c] = 45;
      info.iq_latency[c] = 45;
      info.offset_steps[c] = 0;
      info.commits[c] = 0;
      info.capture_start[c] = -1;
      info.capture_last[c] = -1;
      info.fit[c] = "none";
    end
    handle = $fopen(case_path(name, "info.txt"), "r");
    if (handle == 0) begin
      fail($sformatf("case %s has no info.txt", name));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      string key;
      string value;
      int equals;
      int number;
      if (line.len() == 0 || line[0] == "#")
        continue;
      equals = -1;
      for (int k = 0; k < line.len(); k++)
        if (line[k] == "=" && equals < 0)
          equals = k;
      if (equals < 1)
        continue;
      key = token(line.substr(0, equals - 1), 0);
      value = line.substr(equals + 1, line.len() - 1);
      number = token(value, 0).atoi();
      if (key == "lines")
        info.lines = number;
      for (int c = 0; c < 2; c++) begin
        string prefix;
        prefix = $sformatf("ch%0d_", c);
        if (key == {prefix, "env_latency"})
          info.env_latency[c] = number;
        if (key == {prefix, "iq_latency"})
          info.iq_latency[c] = number;
        if (key == {prefix, "commit_line"})
          info.commits[c] = count_tokens(value);
        if (key == {prefix, "capture_start_line"})
          info.capture_start[c] = number;
        if (key == {prefix, "capture_last_line"})
          info.capture_last[c] = number;
        if (key == {prefix, "fit"})
          info.fit[c] = token(value, 0);
        if (key == {prefix, "offset_steps"}) begin
          info.offset_steps[c] = count_tokens(value);
          for (int s = 0; s < info.offset_steps[c] && s < 8; s++) begin
            string step;
            int colon;
            step = token(value, s);
            colon = 0;
            for (int k = 0; k < step.len(); k++)
              if (step[k] == ":")
                colon = k;
            info.offset_line[c][s] = step.substr(0, colon - 1).atoi();
            info.offset_value[c][s] = step.substr(colon + 1, step.len() - 1).atoi();
          end
        end
      end
    end
    $fclose(handle);
    if (info.lines <= 0 || info.lines > MAX_LINES)
      fail($sformatf("case %s: %0d lines, the bench holds at most %0d", name, info.lines, MAX_LINES));
  endtask

  task automatic load_case(string name);
    load_info(name);
    for (int k = 0; k < MAX_SETUP; k++)
      setup_lines[k] = '1;
    for (int k = 0; k < MAX_ACTIONS; k++)
      action_lines[k] = '1;
    for (int k = 0; k < MAX_LINES; k++) begin
      obs_lines[k] = 0;
      env_skip[k] = (k < 128);
    end
    if (file_exists(case_path(name, "setup.hex")))
      $readmemh(case_path(name, "setup.hex"), setup_lines);
    if (file_exists(case_path(name, "actions.hex")))
      $readmemh(case_path(name, "actions.hex"), action_lines);
    info.has_obs = file_exists(case_path(name, "obs.hex"));
    if (info.has_obs)
      $readmemh(case_path(name, "obs.hex"), obs_lines);
    $readmemh(case_path(name, "stream.hex"), stream_lines);
    $readmemh(case_path(name, "out.hex"), out_lines);
    $readmemh(case_path(name, "env.hex"), env_lines);
    info.setup_count = 0;
    while (info.setup_count < MAX_SETUP && setup_lines[info.setup_count] !== '1)
      info.setup_count++;
    info.action_count = 0;
    while (info.action_count < MAX_ACTIONS && action_lines[info.action_count] !== '1) begin
      int line;
      line = int'(action_lines[info.action_count][79:48]);
      for (int k = line; k <= line + 128 && k < MAX_LINES; k++)
        env_skip[k] = 1;
      info.action_count++;
    end
  endtask

  // ALIGN_OFFSET writes of -3 go out as -4, which must saturate to -3
  function automatic logic [31:0] substitute(logic [15:0] address, logic [31:0] data);
    if (minus_four && address[15:8] == 8'h01 && address[5:0] == 6'(ALIGN_OFFSET) && data == 32'hFFFF_FFFD)
      return 32'hFFFF_FFFC;
    return data;
  endfunction

  task automatic case_setup();
    for (int k = 0; k < info.setup_count; k++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = setup_lines[k][47:32];
      data = substitute(address, setup_lines[k][31:0]);
      write_word(address, data, 4'hF, OKAY, $sformatf("%s setup line %0d", info.name, k));
      if (data != setup_lines[k][31:0])
        check_register(address, setup_lines[k][31:0], "ALIGN_OFFSET written as -4");
    end

    for (int c = 0; c < 2; c++) begin
      if (!file_exists(case_path(info.name, $sformatf("table%0d.hex", c))))
        continue;
      $readmemh(case_path(info.name, $sformatf("table%0d.hex", c)), table_lines);
      for (int p = 0; p < 1024; p++)
        write_point(c, p, table_lines[p][33:17], table_lines[p][16:0], OKAY,
                    $sformatf("%s table %0d", info.name, c));
      write_register(CONTROL_ADDR, 32'(1) << (4 + c));
    end
  endtask

  task automatic issue_action(int index);
    logic [15:0] address;
    logic [31:0] data;
    longint unsigned due;
    address = action_lines[index][47:32];
    data = substitute(address, action_lines[index][31:0]);
    due = cycle_now;
    write_word(address, data, 4'hF, OKAY, $sformatf("%s action %0d", info.name, index));
    check_count++;
    if (u_axi.write_accept_cycle > due + 24)
      fail($sformatf("%s action %0d accepted %0d cycles late", info.name, index, u_axi.write_accept_cycle - due));
  endtask

  // Resets the AXI side alone in mid-stream and checks that the settings held
  task automatic axi_reset_in_stream();
    logic [31:0] status;
    wait_cycles(1);
    u_axi.monitor_on = 0;
    aclk_watch = 1;
    s_axi_aresetn = 0;
    wait_cycles(10);
    s_axi_aresetn = 1;
    u_axi.monitor_on = 1;
    read_status(status);
    check_count++;
    if (chain_state(status, 0) != CAPTURE)
      fail($sformatf("AXI reset during capture: chain 0 is %s after it, expected CAPTURE",
                     state_name(chain_state(status, 0))));
    check_settings("after an AXI reset in mid-capture");
  endtask

  task automatic busy_probe();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] data;
    logic [1:0] response;
    read_status(status_before);
    u_axi.read(table_address(busy_probe_chain, 5, 0), data, response);
    read_status(status_after);
    check_count++;
    if (chain_state(status_before, busy_probe_chain) != IDLE && chain_state(status_after, busy_probe_chain) != IDLE) begin
      if (response !== SLVERR)
        fail($sformatf("table read of busy chain %0d (%s) answered %0d, expected SLVERR", busy_probe_chain,
                       state_name(chain_state(status_after, busy_probe_chain)), response));
    end else begin
      fail($sformatf("busy probe found chain %0d idle (%s, %s)", busy_probe_chain,
                     state_name(chain_state(status_before, busy_probe_chain)),
                     state_name(chain_state(status_after, busy_probe_chain))));
    end
  endtask

  int case_mismatches[2];

  task automatic compare_line(int k);
    logic [27:0] want_out;
    logic [15:0] want_env;
    logic [24:0] got_out;
    logic [11:0] got_supply;
    logic got_env_valid;
    string note;
    for (int c = 0; c < 2; c++) begin
      want_out = out_lines[k][28 * c +: 28];
      want_env = env_lines[k][16 * c +: 16];
      got_out = (c == 0) ? {ch0_out_valid, ch0_out_i, ch0_out_q} : {ch1_out_valid, ch1_out_i, ch1_out_q};
      got_supply = (c == 0) ? ch0_env_supply : ch1_env_supply;
      got_env_valid = (c == 0) ? ch0_env_valid : ch1_env_valid;
      check_count++;
      if (got_out !== {want_out[25], want_out[23:0]}
          || got_env_valid !== want_env[12]
          || (!env_skip[k] && got_supply !== want_env[11:0])) begin
        case_mismatches[c]++;
        note = "";
        if (env_skip[k])
          note = " (supply not compared)";
        if (case_mismatches[c] <= 8)
          fail($sformatf("%s line %0d chain %0d: out %b %0d %0d env %b %0d, expected out %b %0d %0d env %b %0d%s",
                         info.name, k, c, got_out[24], $signed(got_out[23:12]), $signed(got_out[11:0]),
                         got_env_valid, got_supply, want_out[25], $signed(want_out[23:12]),
                         $signed(want_out[11:0]), want_env[12], want_env[11:0], note));
      end
    end
  endtask

  task automatic play_stream();
    int next_action;
    int next_step[2];
    next_action = 0;
    next_step[0] = 0;
    next_step[1] = 0;
    case_mismatches[0] = 0;
    case_mismatches[1] = 0;
    u_chain0.mode = HOLD;
    u_chain1.mode = HOLD;
    u_chain0.value_check = 0;
    u_chain1.value_check = 0;
    u_chain0.expected_env_latency = info.env_latency[0];
    u_chain0.expected_out_latency = info.iq_latency[0];
    u_chain1.expected_env_latency = info.env_latency[1];
    u_chain1.expected_out_latency = info.iq_latency[1];
    u_chain0.loopback = 0;
    u_chain1.loopback = 0;

    for (int k = 0; k < info.lines; k++) begin
      u_chain0.drive(stream_lines[k][27:0]);
      u_chain1.drive(stream_lines[k][55:28]);
      u_chain0.drive_observation(obs_lines[k][27:0]);
      u_chain1.drive_observation(obs_lines[k][55:28]);

      if (next_action < info.action_count && int'(action_lines[next_action][79:48]) == k) begin
        fork
          automatic int index = next_action;
          issue_action(index);
        join_none
        next_action++;
      end
      if (k == axi_reset_line)
        fork
          axi_reset_in_stream();
        join_none
      if (k == busy_probe_line)
        fork
          busy_probe();
        join_none

      // Latency after an offset step; every step sits in an idle gap
      for (int c = 0; c < 2; c++) begin
        if (next_step[c] < info.offset_steps[c] && k == info.offset_line[c][next_step[c]] + 100) begin
          int offset;
          offset = info.offset_value[c][next_step[c]];
          if (c == 0) begin
            u_chain0.expected_env_latency = 45 + (offset > 0 ? offset : 0);
            u_chain0.expected_out_latency = 45 + (offset < 0 ? -offset : 0);
          end else begin
            u_chain1.expected_env_latency = 45 + (offset > 0 ? offset : 0);
            u_chain1.expected_out_latency = 45 + (offset < 0 ? -offset : 0);
          end
          next_step[c]++;
        end
      end

      @(negedge core_clk);
      compare_line(k);
    end
    u_chain0.drive(0);
    u_chain1.drive(0);
    u_chain0.drive_observation(0);
    u_chain1.drive_observation(0);
  endtask

  task automatic check_case_results();
    logic [31:0] data;
    logic [31:0] status;
    wait_both_idle(20000, $sformatf("%s end", info.name));
    read_status(status);
    for (int c = 0; c < 2; c++) begin
      string prefix;
      prefix = $sformatf("%s chain %0d", info.name, c);
      check_count++;
      if (status[16 + 2 * c] !== (info.commits[c] > 0))
        fail($sformatf("%s: set valid %b after %0d commits", prefix, status[16 + 2 * c], info.commits[c]));
      if (status[17 + 2 * c] !== info.commits[c][0])
        fail($sformatf("%s: active set %b after %0d commits", prefix, status[17 + 2 * c], info.commits[c]));
      read_register(chain_register(c, FIT_COUNT), data);
      expect_equal($sformatf("%s swaps done", prefix), data[15:0], info.commits[c]);
      expect_equal($sformatf("%s point passes done", prefix), data[31:16], (info.fit[c] == "table") ? 1 : 0);

      if (info.capture_start[c] >= 0) begin
        check_register(chain_register(c, CAPTURE_COUNT), 256, $sformatf("%s CAPTURE_COUNT", prefix));
        if (info.fit[c] == "table")
          check_fit_timing(c, prefix);
      end

      if (file_exists(case_path(info.name, $sformatf("expect_capture%0d.hex", c)))) begin
        int wrong;
        wrong = 0;
        $readmemh(case_path(info.name, $sformatf("expect_capture%0d.hex", c)), expect_capture_lines);
        for (int k = 0; k < 256; k++) begin
          logic [31:0] high;
          logic [31:0] low;
          read_word(capture_address(c, k, 0), high, OKAY, prefix);
          read_word(capture_address(c, k, 1), low, OKAY, prefix);
          check_count++;
          if ({high, low} !== expect_capture_lines[k]) begin
            wrong++;
            if (wrong <= 4)
              fail($sformatf("%s capture pair %0d: 0x%08h%08h, expected 0x%016h", prefix, k, high, low,
                             expect_capture_lines[k]));
          end
        end
        $display("%s: capture buffer compared, %0d of 256 pairs wrong", prefix, wrong);
      end

      if (file_exists(case_path(info.name, $sformatf("expect_table%0d.hex", c)))) begin
        int wrong;
        wrong = 0;
        $readmemh(case_path(info.name, $sformatf("expect_table%0d.hex", c)), expect_table_lines);
        for (int p = 0; p < 1024; p++) begin
          logic [31:0] gain_i;
          logic [31:0] gain_q;
          read_word(table_address(c, p, 0), gain_i, OKAY, prefix);
          read_word(table_address(c, p, 1), gain_q, OKAY, prefix);
          check_count++;
          if (gain_i !== sign_extend17(expect_table_lines[p][33:17])
              || gain_q !== sign_extend17(expect_table_lines[p][16:0])) begin
            wrong++;
            if (wrong <= 4)
              fail($sformatf("%s shadow point (%0d, %0d): %0d %0d, expected %0d %0d", prefix, p / 64, p % 64,
                             $signed(gain_i), $signed(gain_q), $signed(expect_table_lines[p][33:17]),
                             $signed(expect_table_lines[p][16:0])));
          end
        end
        $display("%s: shadow table compared, %0d of 1024 points wrong", prefix, wrong);
      end
    end

    data = 0;
    for (int c = 0; c < 2; c++) begin
      data[8 * c + EVENT_FIT_DONE] = (info.fit[c] == "table");
      data[8 * c + EVENT_LOW_PIVOT] = (info.fit[c] == "low_pivot");
    end
    check_events(data, info.name);
  endtask

  task automatic check_fit_timing(int chain, string prefix);
    logic [31:0] points;
    logic [31:0] refit;
    read_register(chain_register(chain, POINT_CYCLES), points);
    read_register(chain_register(chain, REFIT_CYCLES), refit);
    $display("%s: POINT_CYCLES %0d, REFIT_CYCLES %0d", prefix, points[15:0], refit[15:0]);
    expect_equal($sformatf("%s POINT_CYCLES", prefix), points[15:0], 1024 / lanes);
    check_count++;
    if (refit[15:0] > 256 + 2048 / lanes || refit[15:0] == 0)
      fail($sformatf("%s REFIT_CYCLES %0d, limit %0d", prefix, refit[15:0], 256 + 2048 / lanes));
    if (int'(points[15:0]) > point_figure)
      point_figure = int'(points[15:0]);
    if (int'(refit[15:0]) > refit_figure)
      refit_figure = int'(refit[15:0]);
  endtask

  task automatic run_case(string name);
    int errors_before;
    longint unsigned start;
    errors_before = error_count;
    start = cycle_now;
    current_step = name;
    $display("case %s", name);
    load_case(name);
    axi_reset_line = -1;
    busy_probe_line = -1;
    if (refit_disturb) begin
      axi_reset_line = (info.capture_start[0] + info.capture_last[0]) / 2;
      busy_probe_chain = 1;
      busy_probe_line = info.capture_last[1] + 40;
      if (busy_probe_line > axi_reset_line - 300 && busy_probe_line < axi_reset_line + 300)
        busy_probe_line = info.capture_last[1] + 400;
    end
    full_reset(name);
    arm_monitors();
    case_setup();
    play_stream();
    check_case_results();
    $display("case %s: %0d lines, %0d cycles, %0d and %0d line mismatches, %0d errors", name, info.lines,
             cycle_now - start, case_mismatches[0], case_mismatches[1], error_count - errors_before);
  endtask

  // Directed traffic
  task automatic traffic(int chain, int valid_percent, int amplitude, int slot_period);
    if (chain == 0) begin
      u_chain0.valid_percent = valid_percent;
      u_chain0.amplitude = amplitude;
      u_chain0.slot_period = slot_period;
      u_chain0.mode = TRAFFIC;
    end else begin
      u_chain1.valid_percent = valid_percent;
      u_chain1.amplitude = amplitude;
      u_chain1.slot_period = slot_period;
      u_chain1.mode = TRAFFIC;
    end
  endtask

  task automatic set_expected_latency(int chain, int offset);
    if (chain == 0) begin
      u_chain0.expected_env_latency = 45 + (offset > 0 ? offset : 0);
      u_chain0.expected_out_latency = 45 + (offset < 0 ? -offset : 0);
    end else begin
      u_chain1.expected_env_latency = 45 + (offset > 0 ? offset : 0);
      u_chain1.expected_out_latency = 45 + (offset < 0 ? -offset : 0);
    end
  endtask

  task automatic send_slot(int chain, bit commits);
    if (chain == 0) begin
      u_chain0.swap_armed = commits;
      u_chain0.slot_request = 1;
      while (u_chain0.slot_request)
        @(negedge core_clk);
    end else begin
      u_chain1.swap_armed = commits;
      u_chain1.slot_request = 1;
      while (u_chain1.slot_request)
        @(negedge core_clk);
    end
  endtask

  // Values may differ from the model for 64 cycles after a reset or a settings change, so samples
  // that enter then are passed unchecked
  task automatic check_values_after_settling(bit chain0, bit chain1);
    u_chain0.value_check = 0;
    u_chain1.value_check = 0;
    wait_cycles(64);
    u_chain0.value_check = chain0;
    u_chain1.value_check = chain1;
  endtask

  task automatic set_epoch_gain(int chain, int epoch, logic [16:0] gain_i, logic [16:0] gain_q);
    if (chain == 0) begin
      u_chain0.epoch_gain_i[epoch] = gain_i;
      u_chain0.epoch_gain_q[epoch] = gain_q;
    end else begin
      u_chain1.epoch_gain_i[epoch] = gain_i;
      u_chain1.epoch_gain_q[epoch] = gain_q;
    end
  endtask

  function automatic int chain_epoch(int chain);
    return (chain == 0) ? u_chain0.epoch : u_chain1.epoch;
  endfunction

  // Register map
  task automatic check_reset_values(string what);
    logic [31:0] data;
    read_register(ID_ADDR, data);
    check_count++;
    if (data[31:8] !== 24'hE7DF01 || (data[7:0] !== 8'd1 && data[7:0] !== 8'd2))
      fail($sformatf("%s: ID 0x%08h, expected 0xE7DF01 with LANES 1 or 2", what, data));
    else
      lanes = int'(data[7:0]);
    read_register(STATUS_ADDR, data);
    expect_equal($sformatf("%s, STATUS", what), data, 0);
    check_register(CONTROL_ADDR, 0, $sformatf("%s, CONTROL", what));
    check_events(0, what);
    check_settings(what);
    for (int c = 0; c < 2; c++)
      for (int offset = CAPTURE_COUNT; offset <= FIT_COUNT; offset += 4)
        check_register(chain_register(c, offset), 0, $sformatf("%s, chain %0d status register", what, c));
  endtask

  task automatic test_register_map();
    logic [31:0] data;
    logic [31:0] offsets[6];
    logic [15:0] unmapped[15];
    current_step = "register map";

    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 12; k++)
        write_register(chain_register(c, 4 * k), 32'hFFFF_FFFF);
    check_settings("all ones written");
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 12; k++)
        write_register(chain_register(c, 4 * k), 32'h0000_0000);
    check_settings("zeros written");
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 12; k++)
        if (4 * k != ALIGN_OFFSET)
          write_register(chain_register(c, 4 * k), 32'hA5C3_5A3C ^ (32'(k) << 8) ^ 32'(c));
    check_settings("pattern written");

    // Offset saturation; -4 is the one code of the 3-bit field outside the range
    offsets = '{32'hFFFF_FFFC, 32'h0000_0003, 32'hFFFF_FFFF, 32'hFFFF_FFFD, 32'h0000_0001, 32'h0000_0000};
    foreach (offsets[k]) begin
      write_register(chain_register(1 - k % 2, ALIGN_OFFSET), offsets[k]);
      check_settings("ALIGN_OFFSET written");
    end
    write_register(chain_register(0, ALIGN_OFFSET), 32'hFFFF_FFFC);
    check_register(chain_register(0, ALIGN_OFFSET), 32'hFFFF_FFFD, "ALIGN_OFFSET -4 saturated");
    write_register(chain_register(0, ALIGN_OFFSET), 0);

    // Decimation floor of 16
    write_register(chain_register(0, DECIMATION), 5);
    check_register(chain_register(0, DECIMATION), 16, "DECIMATION 5");
    write_register(chain_register(1, DECIMATION), 0);
    check_register(chain_register(1, DECIMATION), 16, "DECIMATION 0");
    write_register(chain_register(0, DECIMATION), 17);
    check_register(chain_register(0, DECIMATION), 17, "DECIMATION 17");
    write_register(chain_register(1, DECIMATION), 15);
    check_register(chain_register(1, DECIMATION), 16, "DECIMATION 15");
    write_register(chain_register(0, DECIMATION), 32'h0001_0000);
    check_register(chain_register(0, DECIMATION), 65535, "DECIMATION 0x10000");
    write_register(chain_register(0, DECIMATION), 32'h0000_FFFF);
    write_word(chain_register(0, DECIMATION), 32'h0000_0300, 4'b0010, OKAY, "DECIMATION byte 1");
    check_register(chain_register(0, DECIMATION), 32'h0000_03FF, "DECIMATION byte 1");
    write_word(chain_register(0, DECIMATION), 32'h0000_0000, 4'b0010, OKAY, "DECIMATION byte 1");
    check_register(chain_register(0, DECIMATION), 32'h0000_00FF, "DECIMATION byte 1 cleared");
    write_word(chain_register(0, DECIMATION), 32'h0000_0002, 4'b0001, OKAY, "DECIMATION byte 0");
    check_register(chain_register(0, DECIMATION), 16, "DECIMATION byte 0 below 16");
    write_word(chain_register(1, ALIGN_OFFSET), 32'h0000_0000, 4'b0001, OKAY, "ALIGN_OFFSET byte 0");
    write_word(chain_register(1, ALIGN_OFFSET), 32'h0000_0080, 4'b0001, OKAY, "ALIGN_OFFSET byte 0");
    check_settings("DECIMATION and ALIGN_OFFSET with strobes");

    // Byte strobes
    write_register(chain_register(0, SUPPLY_SCALE), 32'h0000_1234);
    write_word(chain_register(0, SUPPLY_SCALE), 32'hABCD_EF56, 4'b0001, OKAY, "SUPPLY_SCALE byte 0");
    check_register(chain_register(0, SUPPLY_SCALE), 32'h0000_1256, "SUPPLY_SCALE byte 0");
    write_word(chain_register(0, SUPPLY_SCALE), 32'h0000_9900, 4'b0010, OKAY, "SUPPLY_SCALE byte 1");
    check_register(chain_register(0, SUPPLY_SCALE), 32'h0000_9956, "SUPPLY_SCALE byte 1");
    write_word(chain_register(0, SUPPLY_SCALE), 32'h0000_0000, 4'b0000, OKAY, "SUPPLY_SCALE no byte");
    check_register(chain_register(0, SUPPLY_SCALE), 32'h0000_9956, "SUPPLY_SCALE no byte");
    write_register(chain_register(1, RIDGE), 32'h1122_3344);
    write_word(chain_register(1, RIDGE), 32'hAABB_CCDD, 4'b1010, OKAY, "RIDGE bytes 3 and 1");
    check_register(chain_register(1, RIDGE), 32'hAA22_CC44, "RIDGE bytes 3 and 1");
    write_word(chain_register(1, PIVOT_MIN), 32'h0102_0304, 4'b0101, OKAY, "PIVOT_MIN bytes 2 and 0");
    write_word(chain_register(1, FLOOR), 32'h0000_0ABC, 4'b0010, OKAY, "FLOOR byte 1");
    check_settings("strobed writes");

    // Address bits 1:0 are ignored
    check_register(16'h0002, 32'hE7DF_0100 | 32'(lanes), "ID at 0x0002");
    write_register(chain_register(1, FRACTION) | 16'h3, 32'h0000_0042);
    check_register(chain_register(1, FRACTION) | 16'h1, 32'h0000_0042, "FRACTION at an odd address");

    // Read-only registers ignore writes
    write_word(ID_ADDR, 32'h0, 4'hF, OKAY, "ID write");
    check_register(ID_ADDR, 32'hE7DF_0100 | 32'(lanes), "ID after a write");
    write_word(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
    write_word(chain_register(1, CAPTURE_COUNT), 32'hFFFF_FFFF, 4'hF, OKAY, "CAPTURE_COUNT write");
    write_word(chain_register(0, FIT_COUNT), 32'hFFFF_FFFF, 4'hF, OKAY, "FIT_COUNT write");
    check_register(STATUS_ADDR, 0, "STATUS after a write");
    check_register(chain_register(1, CAPTURE_COUNT), 0, "CAPTURE_COUNT after a write");
    check_register(chain_register(0, FIT_COUNT), 0, "FIT_COUNT after a write");
    check_register(CONTROL_ADDR, 0, "CONTROL reads zero");

    // Unmapped addresses
    unmapped = '{16'h0010, 16'h0014, 16'h00FC, 16'h0180, 16'h01C0, 16'h0FFC, 16'h2000, 16'h3FFC,
                 16'h6800, 16'h7FFC, 16'h8000, 16'hA004, 16'hBFFC, 16'hE800, 16'hFFFC};
    foreach (unmapped[k]) begin
      read_word(unmapped[k], data, DECERR, "unmapped read");
      write_word(unmapped[k], 32'h0000_1234, 4'hF, DECERR, "unmapped write");
    end
    check_settings("after unmapped writes");

    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 12; k++)
        write_register(chain_register(c, 4 * k), setting_reset(4 * k));
  endtask

  // Tables and capture buffers through AXI
  task automatic test_memory_access();
    logic [31:0] data;
    logic [16:0] gains[2][16][2];
    int points[16];
    current_step = "memory access";
    points = '{0, 1, 63, 64, 65, 127, 128, 300, 511, 512, 700, 831, 960, 1000, 1022, 1023};

    for (int c = 0; c < 2; c++)
      for (int n = 0; n < 16; n++) begin
        gains[c][n][0] = 17'($urandom);
        gains[c][n][1] = 17'($urandom);
      end
    gains[0][0] = '{17'h0FFFF, 17'h10000};
    gains[1][15] = '{17'h10000, 17'h0FFFF};

    // Upper data bits carry junk, which only bits 16:0 may take
    for (int c = 0; c < 2; c++)
      for (int n = 0; n < 16; n++) begin
        write_word(table_address(c, points[n], 0), {15'h5A5A, gains[c][n][0]}, 4'hF, OKAY, "table write");
        write_word(table_address(c, points[n], 1), {15'h2B2B, gains[c][n][1]}, 4'hF, OKAY, "table write");
      end
    for (int c = 0; c < 2; c++)
      for (int n = 0; n < 16; n++)
        check_point(c, points[n], gains[c][n][0], gains[c][n][1], "round trip");

    // One staging register for both chains
    write_word(table_address(0, 200, 0), 32'h0001_2345, 4'hF, OKAY, "stage on chain 0");
    write_word(table_address(1, 201, 1), 32'h0000_0777, 4'hF, OKAY, "complete on chain 1");
    check_point(1, 201, 17'h1_2345, 17'h0_0777, "staged on chain 0, written on chain 1");

    // Partial strobes write nothing, the staging register included
    write_word(table_address(0, 300, 0), 32'h0000_0ABC, 4'hF, OKAY, "stage");
    write_word(table_address(0, 300, 0), 32'h0000_0DEF, 4'b0111, SLVERR, "table word 0 with three strobes");
    write_word(table_address(0, 301, 1), 32'h0000_0123, 4'b1110, SLVERR, "table word 1 with three strobes");
    write_word(table_address(0, 301, 1), 32'h0000_0456, 4'hF, OKAY, "table word 1");
    check_point(0, 301, 17'h0ABC, 17'h0456, "after strobed table writes");
    check_point(0, 300, gains[0][7][0], gains[0][7][1], "point untouched by a strobed write");

    // Capture buffers are read-only
    for (int c = 0; c < 2; c++) begin
      write_word(capture_address(c, 0, 0), 32'h1234_5678, 4'hF, SLVERR, "capture write");
      write_word(capture_address(c, 255, 1), 32'h1234_5678, 4'hF, SLVERR, "capture write");
      read_word(capture_address(c, 0, 0), data, OKAY, "capture read");
      read_word(capture_address(c, 255, 1), data, OKAY, "capture read");
    end
    check_events(0, "after memory access");
  endtask

  // Commands in every state that can be reached without traffic
  task automatic test_commands_idle_and_armed();
    logic [31:0] data;
    current_step = "commands";
    write_point(0, 40, 17'h0_1111, 17'h1_2222, OKAY, "before arming");

    // Capture with the enable clear
    write_register(CONTROL_ADDR, 32'h1);
    check_state(0, IDLE, "capture with capture enable clear");
    check_events(32'h1 << EVENT_REFUSED, "capture with capture enable clear");
    clear_events();

    // Cancel while idle
    write_register(CONTROL_ADDR, 32'h300);
    check_events(0, "cancel while idle");

    write_register(chain_register(0, ENABLE), 32'h1);
    write_register(CONTROL_ADDR, 32'h1);
    check_state(0, ARMED, "capture command");
    check_events(0, "capture command");

    // Busy chain 0, idle chain 1
    read_word(table_address(0, 40, 0), data, SLVERR, "table read of an armed chain");
    write_word(table_address(0, 40, 0), 32'h0_0333, 4'hF, SLVERR, "table write of an armed chain");
    write_word(table_address(0, 40, 1), 32'h0_0444, 4'hF, SLVERR, "table write of an armed chain");
    read_word(capture_address(0, 3, 1), data, SLVERR, "capture read of an armed chain");
    write_point(1, 41, 17'h0_5555, 17'h1_6666, OKAY, "table write of the idle chain");
    check_point(1, 41, 17'h0_5555, 17'h1_6666, "idle chain beside an armed one");

    write_register(CONTROL_ADDR, 32'h1);
    check_events(32'h1 << EVENT_REFUSED, "capture command for an armed chain");
    clear_events();
    write_register(CONTROL_ADDR, 32'h10);
    check_events(32'h1 << EVENT_REFUSED, "swap command for an armed chain");
    clear_events();
    write_register(CONTROL_ADDR, 32'h100);
    check_events(0, "cancel while armed");
    check_state(0, ARMED, "cancel while armed");

    write_register(chain_register(0, ENABLE), 32'h0);
    check_state(0, IDLE, "capture enable cleared while armed");
    check_point(0, 40, 17'h0_1111, 17'h1_2222, "writes refused while armed");
    check_register(chain_register(0, FIT_COUNT), 0, "no fit after a stopped capture");
    check_events(0, "capture enable cleared while armed");

    // Capture and swap in one write: capture taken, swap refused
    write_register(chain_register(1, ENABLE), 32'h7);
    write_register(CONTROL_ADDR, 32'h22);
    check_state(1, ARMED, "capture and swap in one write");
    check_events(32'h1 << (8 + EVENT_REFUSED), "capture and swap in one write");
    clear_events();
    write_register(chain_register(1, ENABLE), 32'h6);
    check_state(1, IDLE, "capture enable cleared on chain 1");

    // EVENTS clear only the bits written with one
    write_register(CONTROL_ADDR, 32'h3);
    check_events(32'h0808, "two refused commands");
    write_register(EVENTS_ADDR, 32'h0000_0800);
    check_events(32'h0008, "chain 1 event cleared");
    write_register(EVENTS_ADDR, 32'hFFFF_F7F7);
    check_events(32'h0008, "zeros written to EVENTS");
    clear_events();
    write_register(chain_register(1, ENABLE), 32'h0);
  endtask

  // A constant gain over the points that inputs of at most 300 can reach
  task automatic write_low_region(int chain, logic [16:0] gain_i, logic [16:0] gain_q);
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 16; e++)
        write_point(chain, 64 * s + e, gain_i, gain_q, OKAY, "low region");
  endtask

  task automatic request_swap(int chain, string what);
    write_register(CONTROL_ADDR, 32'h10 << chain);
    check_state(chain, SWAP_PENDING, what);
    wait_cycles(12);
  endtask

  // Commits a pending swap at a slot marker; the chain stays busy until the swap is done
  task automatic commit_swap(int chain, int swaps, string what);
    logic [31:0] data;
    logic [31:0] status;
    send_slot(chain, 1);
    read_word(table_address(chain, 0, 0), data, SLVERR, {what, ", table read while the swap completes"});
    wait_state(chain, IDLE, 400, what);
    read_status(status);
    check_count++;
    if (status[16 + 2 * chain] !== 1'b1 || status[17 + 2 * chain] !== 1'(swaps))
      fail($sformatf("%s: set valid %b, active set %b after %0d swaps", what, status[16 + 2 * chain],
                     status[17 + 2 * chain], swaps));
    read_register(chain_register(chain, FIT_COUNT), data);
    expect_equal({what, ", swaps done"}, data[15:0], swaps);
  endtask

  task automatic test_swaps();
    logic [31:0] data;
    logic [31:0] status;
    current_step = "swaps";
    arm_monitors();
    restart_epochs();
    // Idle cycles carry random slot markers, which must never commit
    for (int c = 0; c < 2; c++) begin
      traffic(c, 92, 300, 0);
      set_expected_latency(c, 0);
    end
    check_values_after_settling(1, 1);

    // Slot markers with no request change nothing
    u_chain0.slot_period = 37;
    u_chain1.slot_period = 41;
    write_low_region(0, 17'd24576, 17'd4096);
    write_low_region(1, 17'd40000, 17'h1_E000);
    u_chain0.slot_period = 0;
    u_chain1.slot_period = 0;

    // First swap of each chain, from unity gain
    set_epoch_gain(0, 1, 17'd24576, 17'd4096);
    request_swap(0, "chain 0 first swap");
    read_word(table_address(0, 0, 0), data, SLVERR, "table read with a swap pending");
    read_word(table_address(1, 0, 0), data, OKAY, "other chain's table with a swap pending");
    write_register(CONTROL_ADDR, 32'h10);
    check_events(32'h1 << EVENT_REFUSED, "swap command with a swap pending");
    write_register(CONTROL_ADDR, 32'h1);
    check_events(32'h1 << EVENT_REFUSED, "capture command with a swap pending");
    clear_events();
    commit_swap(0, 1, "chain 0 first swap");
    // Slot markers on the samples right behind the commit, while the request is still seen
    set_epoch_gain(1, 1, 17'd40000, 17'h1_E000);
    request_swap(1, "chain 1 first swap");
    u_chain1.slot_burst = 12;
    commit_swap(1, 1, "chain 1 first swap");
    u_chain1.slot_burst = 0;

    // Second swap while the old set is read right up to the slot
    write_low_region(0, 17'h1_C000, 17'd30000);
    set_epoch_gain(0, 2, 17'h1_C000, 17'd30000);
    request_swap(0, "chain 0 second swap");
    u_chain0.slot_burst = 12;
    commit_swap(0, 2, "chain 0 second swap");
    u_chain0.slot_burst = 0;
    check_events(0, "swaps");

    // Cancel of a pending swap
    write_low_region(0, 17'd20000, 17'h1_F000);
    request_swap(0, "chain 0 swap to cancel");
    write_register(CONTROL_ADDR, 32'h100);
    check_state(0, IDLE, "cancelled swap");
    check_events(32'h1 << EVENT_CANCELLED, "cancelled swap");
    clear_events();
    send_slot(0, 0);
    wait_cycles(60);
    read_status(status);
    check_count++;
    if (status[17] !== 1'b0)
      fail("cancelled swap: chain 0 active set changed");
    check_register(chain_register(0, FIT_COUNT), 2, "cancelled swap, swaps done");

    // Cancel after the commit
    set_epoch_gain(0, 3, 17'd20000, 17'h1_F000);
    request_swap(0, "chain 0 swap cancelled too late");
    send_slot(0, 1);
    wait_cycles(8);
    write_register(CONTROL_ADDR, 32'h100);
    wait_state(0, IDLE, 400, "swap cancelled too late");
    check_events(32'h1 << EVENT_TOO_LATE, "swap cancelled too late");
    clear_events();
    read_status(status);
    check_count++;
    if (status[17] !== 1'b1)
      fail("swap cancelled too late: chain 0 active set did not change");
    check_register(chain_register(0, FIT_COUNT), 3, "swap cancelled too late, swaps done");
    wait_cycles(80);
    check_count++;
    if (u_chain0.values_checked == 0 || u_chain1.values_checked == 0)
      fail("no output value was checked in the swap test");
  endtask

  // The cancel moved across the commit: each try is either dropped or too late, never both, and a
  // slot that comes later against the cancel never wins where an earlier one lost
  task automatic test_cancel_sweep();
    logic [31:0] status;
    logic [31:0] events;
    int gaps[13];
    int latest_ahead;
    int earliest_dropped;
    int ahead;
    int active;
    current_step = "cancel sweep";
    u_chain0.value_check = 0;
    u_chain0.valid_percent = 100;
    gaps = '{-30, -20, -14, -10, -8, -6, -4, -2, 0, 2, 4, 6, 8};
    latest_ahead = -1000;
    earliest_dropped = 1000;
    ahead = 0;
    read_status(status);
    active = int'(status[17]);
    for (int n = 0; n < 13; n++) begin
      int gap;
      int delta;
      gap = gaps[n];
      write_register(CONTROL_ADDR, 32'h10);
      check_state(0, SWAP_PENDING, "cancel sweep");
      wait_cycles(12);
      if (gap >= 0) begin
        send_slot(0, 0);
        wait_cycles(gap);
        write_register(CONTROL_ADDR, 32'h100);
      end else begin
        fork
          write_register(CONTROL_ADDR, 32'h100);
          begin
            wait_cycles(-gap);
            send_slot(0, 0);
          end
        join
      end
      delta = int'(longint'(u_chain0.slot_edge) - longint'(u_axi.write_accept_cycle));
      wait_state(0, IDLE, 400, "cancel sweep");
      read_register(EVENTS_ADDR, events);
      read_status(status);
      clear_events();
      check_count++;
      if (events[EVENT_TOO_LATE] == events[EVENT_CANCELLED])
        fail($sformatf("cancel sweep, slot %0d cycles after the cancel: EVENTS 0x%08h", delta, events));
      if (int'(status[17]) != (events[EVENT_TOO_LATE] ? 1 - active : active))
        fail($sformatf("cancel sweep, slot %0d cycles after the cancel: active set %b with EVENTS 0x%08h", delta,
                       status[17], events));
      active = int'(status[17]);
      if (events[EVENT_TOO_LATE]) begin
        ahead++;
        if (delta > latest_ahead)
          latest_ahead = delta;
      end else if (delta < earliest_dropped) begin
        earliest_dropped = delta;
      end
    end
    $display("cancel sweep: %0d of 13 swaps went ahead, the latest with its slot %0d cycles after the cancel",
             ahead, latest_ahead);
    check_count++;
    if (latest_ahead >= earliest_dropped)
      fail($sformatf("cancel sweep: a swap went ahead with its slot %0d cycles after the cancel, another was dropped at %0d",
                     latest_ahead, earliest_dropped));
    if (ahead == 0 || ahead == 13)
      fail("cancel sweep: every try ended the same way");
  endtask

  // Capture stopped mid-way, with traffic and the observation loop
  task automatic test_capture_stop();
    logic [31:0] data;
    logic [31:0] fits;
    current_step = "capture stop";
    clear_events();
    read_register(chain_register(0, FIT_COUNT), fits);
    u_chain0.loopback = 1;
    u_chain0.loop_cycles = 2;
    write_register(chain_register(0, LOOP_DELAY), 2);
    write_register(chain_register(0, ENABLE), 32'h3);
    write_register(CONTROL_ADDR, 32'h1);
    check_state(0, ARMED, "capture stop");
    send_slot(0, 0);
    wait_cycles(1200);
    check_state(0, CAPTURE, "capture stop");
    write_register(chain_register(0, ENABLE), 32'h2);
    check_state(0, IDLE, "capture enable cleared during a capture");
    read_register(chain_register(0, CAPTURE_COUNT), data);
    check_count++;
    if (data == 0 || data >= 256)
      fail($sformatf("capture stopped after %0d pairs, expected between 1 and 255", data));
    wait_cycles(300);
    check_state(0, IDLE, "capture stopped");
    check_register(chain_register(0, FIT_COUNT), fits, "no fit after a stopped capture");
    check_events(0, "capture stopped");
    u_chain0.loopback = 0;
  endtask

  // Write and read waiting together take turns
  task automatic test_alternation();
    longint unsigned write_cycle[4];
    longint unsigned read_cycle[4];
    logic [31:0] data;
    current_step = "alternation";
    for (int n = 0; n < 4; n++) begin
      fork
        write_register(chain_register(1, FLOOR), 32'(100 + n));
        begin
          logic [1:0] response;
          u_axi.read(chain_register(1, FLOOR), data, response);
          expect_equal("FLOOR read beside a write", response, OKAY);
        end
      join
      write_cycle[n] = u_axi.write_accept_cycle;
      read_cycle[n] = u_axi.read_accept_cycle;
      check_count++;
      if ((write_cycle[n] < read_cycle[n]) != (data == 32'(100 + n)))
        fail($sformatf("read beside a write returned %0d, order write %0d read %0d", data, write_cycle[n],
                       read_cycle[n]));
    end
    write_register(chain_register(1, FLOOR), 0);
  endtask

  // Both chains fed the same samples end their captures on one cycle
  bit dual_on = 0;
  bit dual_slot = 0;
  int dual_count = 0;

  always @(negedge core_clk) begin
    if (dual_on) begin
      logic [27:0] word;
      logic valid;
      valid = ($urandom_range(99) < 97);
      word = {2'b00, valid, valid && dual_slot, 12'($urandom_range(2400) - 1200), 12'($urandom_range(2400) - 1200)};
      if (valid && dual_slot)
        dual_slot = 0;
      if (!valid)
        word[23:0] = 0;
      u_chain0.drive(word);
      u_chain1.drive(word);
      dual_count++;
    end
  end

  task automatic test_both_captures();
    logic [31:0] status;
    logic [31:0] refit[2];
    bit seen_order;
    longint unsigned start;
    current_step = "both captures";
    full_reset("both captures");
    arm_monitors();
    for (int c = 0; c < 2; c++) begin
      write_register(chain_register(c, LOOP_DELAY), 3);
      write_register(chain_register(c, RIDGE), 32'h4780_0000);
      write_register(chain_register(c, ENABLE), 32'h3);
    end
    u_chain0.mode = HOLD;
    u_chain1.mode = HOLD;
    u_chain0.loopback = 1;
    u_chain1.loopback = 1;
    u_chain0.loop_cycles = 3;
    u_chain1.loop_cycles = 3;
    set_expected_latency(0, 0);
    set_expected_latency(1, 0);
    dual_on = 1;
    check_values_after_settling(1, 1);
    wait_cycles(36);
    write_register(CONTROL_ADDR, 32'h3);
    wait_cycles(10);
    dual_slot = 1;

    start = cycle_now;
    do begin
      read_status(status);
    end while ((chain_state(status, 0) == ARMED || chain_state(status, 0) == CAPTURE) && cycle_now - start < 20000);
    seen_order = 0;
    start = cycle_now;
    do begin
      read_status(status);
      check_count++;
      if (chain_state(status, 1) == SOLVE && chain_state(status, 0) == QUEUED)
        fail("chain 1 solved ahead of chain 0 after captures that ended together");
      if (chain_state(status, 0) == SOLVE && chain_state(status, 1) == QUEUED)
        seen_order = 1;
      if (chain_state(status, 0) == CAPTURE || chain_state(status, 1) == CAPTURE)
        fail($sformatf("captures of identical streams did not end together (%s, %s)",
                       state_name(chain_state(status, 0)), state_name(chain_state(status, 1))));
    end while ((chain_state(status, 0) != IDLE || chain_state(status, 1) != IDLE) && cycle_now - start < 8000);
    check_count++;
    if (chain_state(status, 0) != IDLE || chain_state(status, 1) != IDLE)
      fail("both captures: the fits did not end");
    if (!seen_order)
      fail("chain 0 was never seen solving while chain 1 waited");
    dual_on = 0;
    u_chain0.drive(0);
    u_chain1.drive(0);

    for (int c = 0; c < 2; c++) begin
      check_fit_timing(c, $sformatf("both captures, chain %0d", c));
      read_register(chain_register(c, REFIT_CYCLES), refit[c]);
      check_register(chain_register(c, FIT_COUNT), 32'h0001_0000, "both captures, FIT_COUNT");
    end
    check_count++;
    if (refit[1] <= refit[0])
      fail($sformatf("REFIT_CYCLES %0d on chain 1 and %0d on chain 0, chain 1 waits for chain 0", refit[1],
                     refit[0]));
    check_events(32'h1010, "both captures");

    // Identical streams give identical tables
    for (int n = 0; n < 48; n++) begin
      int point;
      logic [31:0] word0[2];
      logic [31:0] word1[2];
      point = (n * 331 + 7) % 1024;
      for (int c = 0; c < 2; c++) begin
        read_register(table_address(c, point, 0), word0[c]);
        read_register(table_address(c, point, 1), word1[c]);
      end
      check_count++;
      if (word0[0] !== word0[1] || word1[0] !== word1[1])
        fail($sformatf("point %0d fitted to %0d %0d on chain 0 and %0d %0d on chain 1", point, $signed(word0[0]),
                       $signed(word1[0]), $signed(word0[1]), $signed(word1[1])));
    end
    u_chain0.loopback = 0;
    u_chain1.loopback = 0;
  endtask

  // Chain 1 armed with no traffic while chain 0 captures, refits and swaps
  // Polls STATUS until the chain reaches a state on its way through a capture, fit and swap. The state
  // may only move along the engine's sequence, and CAPTURE_COUNT only up.
  task automatic follow_states(int chain, int target, int limit, inout logic [7:0] seen);
    logic [31:0] status;
    logic [31:0] pairs;
    logic [31:0] last_pairs;
    longint unsigned start;
    int state;
    int previous;
    start = cycle_now;
    previous = -1;
    last_pairs = 0;
    do begin
      read_status(status);
      state = chain_state(status, chain);
      seen[state] = 1;
      check_count++;
      if (previous > 0 && state != IDLE && state < previous)
        fail($sformatf("chain %0d went from %s back to %s", chain, state_name(previous), state_name(state)));
      if (previous >= 0 && state == IDLE && previous != IDLE && previous != SWAP_COMMITTED)
        fail($sformatf("chain %0d went from %s to IDLE", chain, state_name(previous)));
      if (state == CAPTURE) begin
        read_register(chain_register(chain, CAPTURE_COUNT), pairs);
        if (pairs < last_pairs || pairs > 256)
          fail($sformatf("chain %0d CAPTURE_COUNT went from %0d to %0d", chain, last_pairs, pairs));
        last_pairs = pairs;
      end
      previous = state;
    end while (state != target && cycle_now - start < limit);
    if (state != target)
      fail($sformatf("chain %0d still %s after %0d cycles, expected %s", chain, state_name(state), limit,
                     state_name(target)));
  endtask

  task automatic test_idle_chain();
    logic [31:0] status;
    logic [7:0] seen;
    current_step = "idle chain";
    seen = 0;
    full_reset("idle chain");
    arm_monitors();
    write_register(chain_register(0, RIDGE), 32'h4780_0000);
    write_register(chain_register(0, ENABLE), 32'h7);
    write_register(chain_register(1, ENABLE), 32'h7);
    traffic(0, 100, 1500, 0);
    traffic(1, 0, 1500, 0);
    set_expected_latency(0, 0);
    u_chain0.loopback = 1;
    u_chain0.loop_cycles = 0;
    u_chain0.check_after_commit = 0;
    check_values_after_settling(1, 0);
    wait_cycles(36);
    write_register(CONTROL_ADDR, 32'h3);
    check_state(0, ARMED, "chain 0 beside an idle chain");
    check_state(1, ARMED, "idle chain");
    send_slot(0, 0);
    follow_states(0, SWAP_PENDING, 12000, seen);
    check_state(1, ARMED, "idle chain while chain 0 waits to swap");
    send_slot(0, 1);
    follow_states(0, IDLE, 400, seen);
    check_count++;
    if (seen[CAPTURE] == 0 || seen[SOLVE] == 0 || seen[POINTS] == 0 || seen[SWAP_COMMITTED] == 0)
      fail($sformatf("chain 0 states seen from CAPTURE to SWAP_COMMITTED: %b", seen[7:2]));
    read_status(status);
    check_count++;
    if (status[19:16] !== 4'b0011 || chain_state(status, 1) != ARMED)
      fail($sformatf("idle chain: STATUS 0x%08h after chain 0 swapped", status));
    check_fit_timing(0, "idle chain, chain 0");
    check_register(chain_register(0, FIT_COUNT), 32'h0001_0001, "idle chain, chain 0 FIT_COUNT");
    write_register(chain_register(1, ENABLE), 32'h6);
    check_state(1, IDLE, "idle chain released");
    check_register(chain_register(1, CAPTURE_COUNT), 0, "idle chain CAPTURE_COUNT");
    check_register(chain_register(1, FIT_COUNT), 0, "idle chain FIT_COUNT");
    check_events(32'h0010, "idle chain");
    u_chain0.loopback = 0;
    u_chain0.check_after_commit = 1;
    traffic(0, 0, 0, 0);
    wait_cycles(100);
  endtask

  // Resets
  task automatic nondefault_settings();
    for (int c = 0; c < 2; c++) begin
      write_register(chain_register(c, FLOOR), 32'h123 + 32'(c));
      write_register(chain_register(c, SUPPLY_SCALE), 32'h1800);
      write_register(chain_register(c, SUPPLY_OFFSET), 32'hFFFF_FF80);
      write_register(chain_register(c, LOOP_DELAY), 32'd9);
      write_register(chain_register(c, DECIMATION), 32'd40);
      write_register(chain_register(c, GAIN_INV), 32'h5000);
      write_register(chain_register(c, FORGET), 32'd2);
      write_register(chain_register(c, RIDGE), 32'h4780_0000);
      write_register(chain_register(c, PIVOT_MIN), 32'h3F80_0000);
      write_register(chain_register(c, ENABLE), 32'h6);
    end
    write_register(chain_register(0, ALIGN_OFFSET), 32'd2);
    write_register(chain_register(1, ALIGN_OFFSET), 32'hFFFF_FFFF);
  endtask

  task automatic core_reset_in_traffic();
    longint unsigned reset_cycle;
    longint unsigned release_cycle;
    int last_output;
    logic [31:0] data;
    int unsigned accepted;
    current_step = "core reset in traffic";

    @(negedge core_clk);
    core_rst_n = 0;
    reset_cycle = cycle_now;
    quiet_monitors();
    u_chain0.value_check = 0;
    u_chain1.value_check = 0;

    // A pin reset reaches the output registers within five core cycles, so samples in flight may leave
    // until the sixth
    last_output = 0;
    for (int n = 1; n <= 5; n++) begin
      @(negedge core_clk);
      if (ch0_out_valid === 1'b1 || ch1_out_valid === 1'b1)
        last_output = n;
    end
    $display("outputs of samples in flight left up to %0d core cycles after core_rst_n fell", last_output);
    @(posedge core_clk);
    u_chain0.check_outputs = 1;
    u_chain1.check_outputs = 1;
    @(negedge core_clk);

    // ID and STATUS answer during the reset, everything else waits
    check_register(ID_ADDR, 32'hE7DF_0100 | 32'(lanes), "ID during a core reset");
    read_status(data);
    check_count++;
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h during a core reset", data));
    u_axi.handshake_limit = 200;
    accepted = u_axi.write_accepts;
    fork
      write_register(chain_register(0, FLOOR), 32'h321);
    join_none
    wait_cycles(40);
    check_count++;
    if (u_axi.write_accepts != accepted)
      fail("register write accepted during a core reset");

    u_chain0.valid_percent = 0;
    u_chain1.valid_percent = 0;
    wait_cycles(2);
    core_rst_n = 1;
    release_cycle = cycle_now;
    $display("core reset alone in traffic: pin low after edge %0d, released after edge %0d", reset_cycle,
             release_cycle);
    wait_cycles(16);
    restart_epochs();
    set_expected_latency(0, 0);
    set_expected_latency(1, 0);
    arm_monitors();
    u_chain0.valid_percent = 100;
    u_chain1.valid_percent = 100;
    wait (!write_claimed);
    u_axi.handshake_limit = 64;
    fork
      check_values_after_settling(1, 1);
    join_none
    check_count++;
    if (u_axi.write_accept_cycle <= release_cycle + 1 || u_axi.write_accept_cycle > release_cycle + 32)
      fail($sformatf("write held off by a core reset accepted %0d cycles after the release",
                     longint'(u_axi.write_accept_cycle) - longint'(release_cycle)));

    settings_to_reset();
    setting[0][FLOOR / 4] = 32'h321;
    check_settings("after a core reset in traffic");
    read_status(data);
    expect_equal("STATUS after a core reset", data, 0);
    check_events(0, "after a core reset");
    for (int c = 0; c < 2; c++) begin
      check_register(chain_register(c, FIT_COUNT), 0, "FIT_COUNT after a core reset");
      check_register(chain_register(c, CAPTURE_COUNT), 0, "CAPTURE_COUNT after a core reset");
    end
    write_word(table_address(1, 3, 1), 32'h0_0ABC, 4'hF, OKAY, "table write after a core reset");
    check_point(1, 3, 17'd0, 17'h0_0ABC, "staging register after a core reset");
    wait_cycles(200);
  endtask

  task automatic check_aclk_stopped(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      check_count++;
      if (s_axi_aclk !== 1'b0)
        fail("s_axi_aclk not held low while both resets are asserted");
    end
  endtask

  task automatic test_resets();
    int reach;
    logic [31:0] data;
    logic [1:0] response;
    bit got;

    current_step = "power-up";
    wait_cycles(8);
    check_aclk_stopped(6);
    check_test_clock();
    full_reset("power-up");
    check_reset_values("after power-up");

    // Core reset alone with traffic, a set swapped in and a value staged
    current_step = "before core reset";
    arm_monitors();
    nondefault_settings();
    set_expected_latency(0, 2);
    set_expected_latency(1, -1);
    traffic(0, 100, 300, 0);
    traffic(1, 90, 300, 0);
    check_values_after_settling(1, 1);
    write_low_region(0, 17'd16384, 17'h1_8000);
    set_epoch_gain(0, 1, 17'd16384, 17'h1_8000);
    request_swap(0, "swap before a core reset");
    commit_swap(0, 1, "swap before a core reset");
    write_word(table_address(1, 3, 0), 32'h0_0777, 4'hF, OKAY, "staged before a core reset");
    write_register(CONTROL_ADDR, 32'h2);
    wait_cycles(100);
    core_reset_in_traffic();

    // A core reset pulse shorter than a cycle
    current_step = "short core reset";
    traffic(0, 0, 300, 0);
    traffic(1, 0, 300, 0);
    wait_cycles(60);
    write_register(chain_register(1, FRACTION), 32'h55);
    wait_cycles(2);
    #(period_ns * 0.3);
    core_rst_n = 0;
    #(period_ns * 0.3);
    core_rst_n = 1;
    wait_cycles(20);
    settings_to_reset();
    check_settings("after a short core reset pulse");

    // Each reset alone while everything is idle
    current_step = "idle core reset";
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 12; k++)
        write_register(chain_register(c, 4 * k), 32'hFFFF_FFFF);
    wait_cycles(200);
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(20);
    core_rst_n = 1;
    wait_cycles(10);
    settings_to_reset();
    check_reset_values("after an idle core reset");

    current_step = "idle AXI reset";
    nondefault_settings();
    wait_cycles(200);
    u_axi.s_axi_rready = 0;
    u_axi.read_address_only(ID_ADDR);
    wait_cycles(6);
    check_count++;
    if (s_axi_rvalid !== 1'b1)
      fail("no read response waiting before the AXI reset");
    @(negedge core_clk);
    s_axi_aresetn = 0;
    reach = 0;
    for (int n = 1; n <= 16; n++) begin
      @(negedge core_clk);
      if (reach == 0 && s_axi_rvalid === 1'b0)
        reach = n;
    end
    $display("an AXI reset cleared s_axi_rvalid %0d core cycles after the pin fell", reach);
    s_axi_aresetn = 1;
    u_axi.release_bus();
    u_axi.s_axi_rready = 1;
    wait_cycles(4);
    check_count++;
    if (s_axi_rvalid !== 1'b0 || reach == 0)
      fail("s_axi_rvalid still high after an AXI reset");
    u_axi.s_axi_bready = 0;
    u_axi.write_address_only(chain_register(0, FRACTION), 32'h66);
    wait_cycles(6);
    check_count++;
    if (s_axi_bvalid !== 1'b1)
      fail("no write response waiting before the AXI reset");
    setting[0][FRACTION / 4] = 32'h66;
    @(negedge core_clk);
    s_axi_aresetn = 0;
    wait_cycles(8);
    s_axi_aresetn = 1;
    u_axi.release_bus();
    u_axi.s_axi_bready = 1;

    // Write and read in the first cycle after the AXI reset: the write goes first
    fork
      write_register(chain_register(1, FLOOR), 32'h0AB);
      begin
        u_axi.read(chain_register(1, FLOOR), data, response);
        expect_equal("read right after an AXI reset", response, OKAY);
      end
    join
    expect_equal("read taken with a write right after an AXI reset", data, 32'h0AB);
    check_settings("after an idle AXI reset");

    // Core reset during an accepted memory read, and during a memory write
    current_step = "core reset in a memory access";
    write_point(0, 7, 17'h0_1357, 17'h1_2468, OKAY, "before a core reset in a memory read");
    u_axi.read_address_only(table_address(0, 7, 0));
    core_rst_n = 0;
    u_axi.read_response(32, data, response, got);
    check_count++;
    if (!got)
      fail("memory read hit by a core reset: no answer, expected SLVERR");
    else if (response !== SLVERR)
      fail($sformatf("memory read hit by a core reset: response %0d, expected SLVERR", response));
    wait_cycles(12);
    core_rst_n = 1;
    wait_core_ready("core reset in a memory read");

    // A write may finish before the reset reaches the engine, so either answer is right, but one must come
    u_axi.write_address_only(table_address(0, 8, 1), 32'h0_0100);
    core_rst_n = 0;
    u_axi.write_response(32, response, got);
    check_count++;
    if (!got)
      fail("memory write hit by a core reset: no answer, expected SLVERR or OKAY");
    else if (response !== SLVERR && response !== OKAY)
      fail($sformatf("memory write hit by a core reset: response %0d, expected SLVERR or OKAY", response));
    wait_cycles(12);
    core_rst_n = 1;
    wait_core_ready("core reset in a memory write");
    settings_to_reset();

    // AXI reset during a memory read: its reply must not answer the next read
    current_step = "AXI reset in a memory access";
    write_point(0, 9, 17'h0_0909, 17'h0_0999, OKAY, "before an AXI reset in a memory read");
    write_point(0, 10, 17'h1_1010, 17'h1_1000, OKAY, "before an AXI reset in a memory read");
    u_axi.read_address_only(table_address(0, 9, 0));
    s_axi_aresetn = 0;
    wait_cycles(8);
    s_axi_aresetn = 1;
    u_axi.release_bus();
    wait_cycles(30);
    read_word(table_address(0, 10, 0), data, OKAY, "memory read after an AXI reset");
    expect_equal("memory read after an AXI reset in another read", data, sign_extend17(17'h1_1010));
    u_axi.read_address_only(table_address(0, 9, 1));
    s_axi_aresetn = 0;
    wait_cycles(8);
    s_axi_aresetn = 1;
    u_axi.release_bus();
    read_word(table_address(0, 10, 1), data, OKAY, "memory read right after an AXI reset");
    expect_equal("memory read right after an AXI reset in another read", data, sign_extend17(17'h1_1000));
    u_axi.write_address_only(table_address(0, 11, 0), 32'h0_0B0B);
    s_axi_aresetn = 0;
    wait_cycles(8);
    s_axi_aresetn = 1;
    u_axi.release_bus();
    read_word(table_address(0, 9, 0), data, OKAY, "memory read right after an AXI reset in a write");
    expect_equal("memory read right after an AXI reset in a write", data, sign_extend17(17'h0_0909));
    check_count++;
    if (u_axi.stray_responses != 0)
      fail("responses arrived for transfers cut short by an AXI reset");
    test_cut_transfers();

    // AXI reset alone in a capture, with traffic and the observation loop
    current_step = "AXI reset in a capture";
    arm_monitors();
    restart_epochs();
    write_register(chain_register(0, FLOOR), 32'h40);
    write_register(chain_register(0, RIDGE), 32'h4780_0000);
    write_register(chain_register(0, ENABLE), 32'h3);
    traffic(0, 100, 1200, 0);
    set_expected_latency(0, 0);
    u_chain0.loopback = 1;
    u_chain0.loop_cycles = 0;
    check_values_after_settling(1, 0);
    write_register(CONTROL_ADDR, 32'h1);
    send_slot(0, 0);
    wait_cycles(1500);
    check_state(0, CAPTURE, "before an AXI reset in a capture");
    axi_reset_in_stream();
    wait_state(0, IDLE, 8000, "capture after an AXI reset");
    check_register(chain_register(0, CAPTURE_COUNT), 256, "capture after an AXI reset");
    check_register(chain_register(0, FIT_COUNT), 32'h0001_0000, "fit after an AXI reset");
    check_events(32'h10, "capture after an AXI reset");
    u_chain0.loopback = 0;

    // Both resets together in a capture
    current_step = "both resets";
    write_register(CONTROL_ADDR, 32'h1);
    send_slot(0, 0);
    wait_cycles(200);
    aclk_watch = 0;
    @(negedge core_clk);
    core_rst_n = 0;
    s_axi_aresetn = 0;
    quiet_monitors();
    u_chain0.value_check = 0;
    wait_cycles(5);
    check_aclk_stopped(20);
    u_chain0.valid_percent = 0;
    core_rst_n = 1;
    s_axi_aresetn = 1;
    u_axi.release_bus();
    wait_cycles(12);
    aclk_watch = 1;
    settings_to_reset();
    restart_epochs();
    wait_core_ready("both resets");
    check_reset_values("after both resets in a capture");
    set_expected_latency(0, 0);
    arm_monitors();
    u_chain0.valid_percent = 100;
    check_values_after_settling(1, 0);
    wait_cycles(300);
    check_count++;
    if (aclk_errors != 0)
      fail("s_axi_aclk stopped during a reset of one domain");
    test_reset_release();
    test_full_reset_on_bus();
  endtask

  // The master drops its valids with s_axi_aresetn after the slave has raised its readies, so the
  // handshake edge finds the valids low and the transfer never took place. The monitor is off until
  // then, because at the cut it could count the coming edge as a handshake.
  task automatic cut_by_axi_reset(bit write, logic [15:0] address, logic [31:0] data, bit early, string what);
    bit ready;
    u_axi.monitor_on = 0;
    if (write)
      u_axi.offer_write(address, data, 4'hF, early, ready);
    else
      u_axi.offer_read(address, early, ready);
    s_axi_aresetn = 0;
    u_axi.release_bus();
    check_count++;
    if (!ready)
      fail($sformatf("%s: no ready for 0x%04h", what, address));
    wait_cycles(12);
    s_axi_aresetn = 1;
    u_axi.monitor_on = 1;
  endtask

  task automatic test_cut_transfers();
    logic [31:0] data;
    logic [31:0] setting_before;
    logic [31:0] gain_before;
    string where;
    string what;
    int point;
    current_step = "transfers cut off by an AXI reset";

    for (int early = 0; early < 2; early++) begin
      where = early ? "right after the readies rose" : "in the cycle before the handshake edge";
      point = 20 + early;

      // A setting
      what = $sformatf("PIVOT_MIN write cut off %s", where);
      write_register(chain_register(0, PIVOT_MIN), 32'h3F80_0000 + 32'(early));
      cut_by_axi_reset(1, chain_register(0, PIVOT_MIN), 32'h4120_0000, early, what);
      check_register(chain_register(0, PIVOT_MIN), 32'h3F80_0000 + 32'(early), what);

      // A capture command for an idle chain with its capture enable set
      what = $sformatf("capture command cut off %s", where);
      write_register(chain_register(0, ENABLE), 32'h1);
      cut_by_axi_reset(1, CONTROL_ADDR, 32'h1, early, what);
      check_state(0, IDLE, what);
      check_events(0, what);
      write_register(chain_register(0, ENABLE), 32'h0);

      // An EVENTS clear, with a refused command's event set
      what = $sformatf("EVENTS clear cut off %s", where);
      write_register(CONTROL_ADDR, 32'h1);
      check_events(32'h1 << EVENT_REFUSED, {what, ", before"});
      cut_by_axi_reset(1, EVENTS_ADDR, 32'h0000_1F1F, early, what);
      check_events(32'h1 << EVENT_REFUSED, what);
      clear_events();

      // A table write that would complete a staged point
      what = $sformatf("table write cut off %s", where);
      write_point(0, point, 17'h0_2345, 17'h1_5432, OKAY, {what, ", before"});
      write_word(table_address(0, point, 0), 32'h0_0ACE, 4'hF, OKAY, {what, ", staging"});
      cut_by_axi_reset(1, table_address(0, point, 1), 32'h0_0BD0, early, what);
      check_point(0, point, 17'h0_2345, 17'h1_5432, what);

      // A table read: no answer may come, and the next reads get their own data. They are compared
      // with reads from before the cut, so this case stands apart from the writes above.
      what = $sformatf("table read cut off %s", where);
      read_register(chain_register(0, PIVOT_MIN), setting_before);
      read_word(table_address(0, point, 0), gain_before, OKAY, {what, ", before"});
      cut_by_axi_reset(0, table_address(0, point, 1), 0, early, what);
      check_register(chain_register(0, PIVOT_MIN), setting_before, {what, ", register read after it"});
      access_read(table_address(0, point, 0), data, OKAY, 1, gain_before, {what, ", table read after it"});
    end

    write_register(chain_register(0, PIVOT_MIN), 32'h0);
    check_settings("after transfers cut off by an AXI reset");
    check_count++;
    if (u_axi.stray_responses != 0)
      fail("responses arrived for transfers cut off before their handshake");
  endtask

  // In test mode s_axi_aclk is core_clk itself, in phase. Both resets are held meanwhile.
  task automatic check_test_clock();
    test_mode = 1;
    repeat (8) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      check_count++;
      if (s_axi_aclk !== 1'b1)
        fail($sformatf("test mode: s_axi_aclk is %b while core_clk is high", s_axi_aclk));
      @(negedge core_clk);
      #(period_ns / 4.0);
      check_count++;
      if (s_axi_aclk !== 1'b0)
        fail($sformatf("test mode: s_axi_aclk is %b while core_clk is low", s_axi_aclk));
    end
    test_mode = 0;
    check_aclk_stopped(4);
  endtask

  // The synchronizer releases at the third edge after the pin, and the reset holds four edges
  // more, so the first sample taken after a core reset is the one of the eighth edge
  bit numbered_on = 0;

  always @(negedge core_clk) begin
    if (numbered_on) begin
      u_chain0.drive({2'b00, 1'b1, 1'b0, 12'(cycle_now + 1), 12'd0});
      u_chain1.drive({2'b00, 1'b1, 1'b0, 12'(cycle_now + 1), 12'd0});
    end
  end

  task automatic test_reset_release();
    longint unsigned release_cycle;
    longint unsigned first_edge[2];
    current_step = "reset release";
    quiet_monitors();
    traffic(0, 100, 1000, 0);
    traffic(1, 100, 1000, 0);
    // Offsets of -3 and +3 leave valid flags in both delay lines when the reset lands
    write_register(chain_register(0, ALIGN_OFFSET), 32'hFFFF_FFFD);
    write_register(chain_register(1, ALIGN_OFFSET), 32'd3);
    wait_cycles(60);
    u_chain0.mode = HOLD;
    u_chain1.mode = HOLD;
    numbered_on = 1;
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(12);
    core_rst_n = 1;
    release_cycle = cycle_now;
    first_edge[0] = 0;
    first_edge[1] = 0;
    repeat (80) begin
      @(negedge core_clk);
      if (first_edge[0] == 0 && ch0_out_valid === 1'b1)
        first_edge[0] = cycle_now - 45;
      if (first_edge[1] == 0 && ch1_out_valid === 1'b1)
        first_edge[1] = cycle_now - 45;
    end
    numbered_on = 0;
    u_chain0.drive(0);
    u_chain1.drive(0);
    for (int c = 0; c < 2; c++) begin
      check_count++;
      if (first_edge[c] == 0)
        fail($sformatf("chain %0d: no output within 80 cycles of a core reset release", c));
      else if (first_edge[c] < release_cycle + 8)
        fail($sformatf("chain %0d: first sample after a core reset taken at edge %0d after the release, expected 8 or later",
                       c, longint'(first_edge[c]) - longint'(release_cycle)));
    end
    wait_core_ready("reset release");
    settings_to_reset();
    check_settings("after the reset release");
  endtask

  // A slave drives BVALID and RVALID low during reset (AMBA AXI and ACE Protocol Specification, A3.1.2
  // Reset), and the registers on axi_clk take a full reset before s_axi_aclk stops. The pins fall at this
  // falling edge, and the handshake outputs are checked from the sixth core edge until the release.
  task automatic full_reset_on_bus(string what);
    string high;
    int first_high;
    aclk_watch = 0;
    u_axi.monitor_on = 0;
    core_rst_n = 0;
    s_axi_aresetn = 0;
    u_axi.release_bus();
    wait_cycles(5);

    first_high = 0;
    for (int edge_number = 6; edge_number <= 16; edge_number++) begin
      @(negedge core_clk);
      check_count++;
      high = "";
      if (s_axi_awready !== 1'b0)
        high = {high, $sformatf(" s_axi_awready=%b", s_axi_awready)};
      if (s_axi_wready !== 1'b0)
        high = {high, $sformatf(" s_axi_wready=%b", s_axi_wready)};
      if (s_axi_arready !== 1'b0)
        high = {high, $sformatf(" s_axi_arready=%b", s_axi_arready)};
      if (s_axi_bvalid !== 1'b0)
        high = {high, $sformatf(" s_axi_bvalid=%b", s_axi_bvalid)};
      if (s_axi_rvalid !== 1'b0)
        high = {high, $sformatf(" s_axi_rvalid=%b", s_axi_rvalid)};
      if (high != "" && first_high == 0) begin
        first_high = edge_number;
        fail($sformatf("%s: handshake outputs not low at core edge %0d after both resets fell:%s", what,
                       edge_number, high));
      end
    end

    core_rst_n = 1;
    s_axi_aresetn = 1;
    u_axi.s_axi_bready = 1;
    u_axi.s_axi_rready = 1;
    u_axi.monitor_on = 1;
    settings_to_reset();
    restart_epochs();
  endtask

  // The first write and read after the release must work, and a response pending at the reset must
  // not come out in their place
  task automatic first_transfers(logic [31:0] value, string what);
    logic [31:0] data;
    logic [1:0] response;
    fork
      write_word(chain_register(0, FLOOR), value, 4'hF, OKAY, {what, ", first write"});
      begin
        u_axi.read(chain_register(0, FLOOR), data, response);
        expect_equal({what, ", first read response"}, response, OKAY);
      end
    join
    expect_equal({what, ", first read"}, data, value);
    wait_cycles(12);
    aclk_watch = 1;
    wait_core_ready(what);
    check_reset_values(what);
  endtask

  task automatic test_full_reset_on_bus();
    string what;
    bit ready;
    current_step = "full reset with the bus busy";

    for (int phase = 0; phase < 2; phase++) begin
      // Write response held by bready low
      u_axi.s_axi_bready = 0;
      u_axi.write_address_only(chain_register(0, FRACTION), 32'h66 + 32'(phase));
      wait_cycles(6 + phase);
      what = $sformatf("full reset with a write response waiting, s_axi_aclk %b", s_axi_aclk);
      check_count++;
      if (s_axi_bvalid !== 1'b1)
        fail($sformatf("%s: no write response waiting", what));
      full_reset_on_bus(what);
      first_transfers(32'h123 + 32'(phase), what);

      // Read response held by rready low, with data that differs from the register's reset value
      write_register(chain_register(0, FLOOR), 32'h5A5);
      u_axi.s_axi_rready = 0;
      u_axi.read_address_only(chain_register(0, FLOOR));
      wait_cycles(6 + phase);
      what = $sformatf("full reset with a read response waiting, s_axi_aclk %b", s_axi_aclk);
      check_count++;
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h5A5)
        fail($sformatf("%s: no read response waiting", what));
      full_reset_on_bus(what);
      first_transfers(32'h234 + 32'(phase), what);

      // Readies raised, valids dropped with the resets before the handshake edge
      u_axi.monitor_on = 0;
      u_axi.offer_write(chain_register(0, FRACTION), 32'h77, 4'hF, phase[0], ready);
      what = $sformatf("full reset with the write readies high, s_axi_aclk %b", s_axi_aclk);
      check_count++;
      if (!ready)
        fail($sformatf("%s: no ready for the write", what));
      full_reset_on_bus(what);
      first_transfers(32'h345 + 32'(phase), what);

      u_axi.monitor_on = 0;
      u_axi.offer_read(chain_register(0, FRACTION), phase[0], ready);
      what = $sformatf("full reset with the read ready high, s_axi_aclk %b", s_axi_aclk);
      check_count++;
      if (!ready)
        fail($sformatf("%s: no ready for the read", what));
      full_reset_on_bus(what);
      first_transfers(32'h456 + 32'(phase), what);

      // A table read still in the engine, with rready high
      write_point(0, 12, 17'h0_0C0C, 17'h1_0CCC, OKAY, "before a full reset in a memory read");
      u_axi.read_address_only(table_address(0, 12, phase));
      wait_cycles(phase);
      what = $sformatf("full reset in a memory read, s_axi_aclk %b", s_axi_aclk);
      full_reset_on_bus(what);
      first_transfers(32'h567 + 32'(phase), what);
    end

    check_count++;
    if (u_axi.stray_responses != 0)
      fail("responses arrived after a full reset for transfers from before it");
    check_count++;
    if (aclk_errors != 0)
      fail("s_axi_aclk did not run after a full reset with the bus busy");
  endtask

  // A constant envelope passes the shaper unchanged, so with constant samples env_supply
  // settles to the supply map of max(r, floor), which the bench computes
  task automatic set_constant(int chain, logic [11:0] in_i, logic [11:0] in_q);
    if (chain == 0) begin
      u_chain0.constant_i = in_i;
      u_chain0.constant_q = in_q;
    end else begin
      u_chain1.constant_i = in_i;
      u_chain1.constant_q = in_q;
    end
  endtask

  task automatic test_constant_envelopes();
    logic [11:0] samples[2][24][2];
    int floor[2][24];
    int scale[2][24];
    int offset[2][24];
    int fraction[2][24];
    int mismatches;
    current_step = "constant envelopes";
    full_reset("constant envelopes");
    arm_monitors();
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 24; n++) begin
        samples[c][n][0] = 12'($urandom);
        samples[c][n][1] = 12'($urandom);
        floor[c][n] = (n % 3 == 0) ? int'($urandom_range(4095)) : 0;
        scale[c][n] = (int'($urandom_range(4095)) << 4) | ((n + 5 * c) % 16);
        offset[c][n] = (n % 4 == 1) ? int'($urandom_range(4095)) - 2048 : 0;
        fraction[c][n] = (n % 3 == 1) ? 128 : int'($urandom_range(255));
      end
      samples[c][0] = '{12'h800, 12'h800};
      samples[c][1] = '{12'd0, 12'd0};
      samples[c][2] = '{12'h7FF, 12'h7FF};
      samples[c][3] = '{12'd0, 12'd0};
      scale[c][2] = 65535;
      floor[c][3] = 4095;
      scale[c][3] = 32'h1003;
      offset[c][3] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      set_expected_latency(c, 0);
      set_constant(c, 0, 0);
    end
    u_chain0.mode = CONSTANT;
    u_chain1.mode = CONSTANT;
    mismatches = 0;
    for (int n = 0; n < 24; n++) begin
      int expected[2];
      u_chain0.value_check = 0;
      u_chain1.value_check = 0;
      wait_cycles(2);
      for (int c = 0; c < 2; c++) begin
        write_register(chain_register(c, FLOOR), floor[c][n]);
        write_register(chain_register(c, SUPPLY_SCALE), scale[c][n]);
        write_register(chain_register(c, SUPPLY_OFFSET), 32'(offset[c][n]));
        write_register(chain_register(c, FRACTION), fraction[c][n]);
        expected[c] = supply_target(cordic_envelope(samples[c][n][0], samples[c][n][1]), floor[c][n], scale[c][n],
                                    offset[c][n]);
      end
      // The step between constants meets the new fraction, so the envelope's Farrow overshoots
      wait_cycles(4);
      set_constant(0, samples[0][n][0], samples[0][n][1]);
      set_constant(1, samples[1][n][0], samples[1][n][1]);
      wait_cycles(4);
      u_chain0.value_check = 1;
      u_chain1.value_check = 1;
      wait_cycles(110);
      repeat (4) begin
        for (int c = 0; c < 2; c++) begin
          logic [11:0] supply;
          supply = (c == 0) ? ch0_env_supply : ch1_env_supply;
          check_count++;
          if (supply !== 12'(expected[c])) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("chain %0d constant sample (%0d, %0d), floor %0d, scale 0x%04h, offset %0d: supply %0d, expected %0d",
                             c, $signed(samples[c][n][0]), $signed(samples[c][n][1]), floor[c][n], scale[c][n],
                             offset[c][n], supply, expected[c]));
          end
        end
        @(negedge core_clk);
      end
    end
    u_chain0.value_check = 0;
    u_chain1.value_check = 0;
    wait_cycles(2);
    u_chain0.mode = HOLD;
    u_chain1.mode = HOLD;
    u_chain0.drive(0);
    u_chain1.drive(0);
    wait_cycles(80);
    check_count++;
    if (u_chain0.values_checked == 0 || u_chain1.values_checked == 0)
      fail("no output value was checked with constant samples");
  endtask

  // Fits of constant pairs, checked against the solver arithmetic of the package. Each chain
  // holds one sample and one observation, so every recorded pair is the same word, and the
  // settings steer the solve into its corners: a zero pivot, a pivot that is a power of two,
  // reciprocals that underflow or products that overflow, and sums of 2^31 and more.
  fit_sums_t model_sums[2];
  logic [31:0] model_gain_inv[2];
  int model_forget[2];
  logic [31:0] model_ridge[2];
  logic [63:0] model_pair[2];

  function automatic void forget_sums(int chain);
    for (int k = 0; k < 21; k++)
      model_sums[chain].moment[k] = (model_forget[chain] == 0) ? 0
                                    : wrap40(model_sums[chain].moment[k] - (model_sums[chain].moment[k] >>> model_forget[chain]));
    for (int k = 0; k < 8; k++)
      for (int part = 0; part < 2; part++)
        model_sums[chain].rhs[k][part] = (model_forget[chain] == 0) ? 0
                                         : wrap40(model_sums[chain].rhs[k][part]
                                                  - (model_sums[chain].rhs[k][part] >>> model_forget[chain]));
  endfunction

  task automatic prepare_fit(int chain, logic [2:0] enable, logic [31:0] gain_inv, int forget, logic [31:0] ridge,
                             logic [11:0] in_i, logic [11:0] in_q, logic [11:0] obs_i, logic [11:0] obs_q);
    int envelope;
    write_register(chain_register(chain, GAIN_INV), gain_inv);
    write_register(chain_register(chain, FORGET), forget);
    write_register(chain_register(chain, RIDGE), ridge);
    write_register(chain_register(chain, ENABLE), enable);
    set_constant(chain, in_i, in_q);
    if (chain == 0)
      u_chain0.drive_observation({2'b00, 1'b1, 1'b0, obs_i, obs_q});
    else
      u_chain1.drive_observation({2'b00, 1'b1, 1'b0, obs_i, obs_q});
    model_gain_inv[chain] = gain_inv;
    model_forget[chain] = forget;
    model_ridge[chain] = ridge;
    envelope = cordic_envelope(in_i, in_q);
    model_pair[chain] = {in_i, in_q, obs_i, obs_q, 6'(envelope >> 6), 10'(envelope >> 2)};
  endtask

  task automatic check_capture(int chain, string what);
    int pairs[3];
    pairs = '{0, 131, 255};
    check_register(chain_register(chain, CAPTURE_COUNT), 256, {what, ", CAPTURE_COUNT"});
    foreach (pairs[k]) begin
      logic [31:0] high;
      logic [31:0] low;
      read_word(capture_address(chain, pairs[k], 0), high, OKAY, what);
      read_word(capture_address(chain, pairs[k], 1), low, OKAY, what);
      expect_equal($sformatf("%s, chain %0d pair %0d", what, chain, pairs[k]), {high, low}, model_pair[chain]);
    end
    for (int k = 0; k < 256; k++)
      add_pair(model_sums[chain], model_pair[chain], longint'(model_gain_inv[chain]));
  endtask

  task automatic check_fit(int chain, logic [31:0] passes_before, string what);
    longint coef[8][2];
    logic [31:0] data;
    int wrong;
    read_register(chain_register(chain, FIT_COUNT), data);
    if (!setting[chain][ENABLE / 4][ENABLE_FIT] || !solve_fit(model_sums[chain], model_ridge[chain], 32'd0, coef)) begin
      expect_equal({what, ", point passes with no table"}, data[31:16], passes_before[31:16]);
      return;
    end
    expect_equal({what, ", point passes"}, data[31:16], passes_before[31:16] + 1);
    wrong = 0;
    for (int n = 0; n < 64; n++) begin
      int point;
      logic [33:0] entry;
      logic [31:0] gain_i;
      logic [31:0] gain_q;
      point = (n * 331 + 7) % 1024;
      entry = point_entry(coef, point / 64, point % 64);
      read_word(table_address(chain, point, 0), gain_i, OKAY, what);
      read_word(table_address(chain, point, 1), gain_q, OKAY, what);
      check_count++;
      if (gain_i !== sign_extend17(entry[33:17]) || gain_q !== sign_extend17(entry[16:0])) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: chain %0d point (%0d, %0d) %0d %0d, expected %0d %0d", what, chain, point / 64,
                         point % 64, $signed(gain_i), $signed(gain_q), $signed(entry[33:17]), $signed(entry[16:0])));
      end
    end
  endtask

  // Captures on both chains, chain 1's slot a few cycles ahead when order is set
  task automatic run_fits(bit order, bit rearm, string what);
    logic [31:0] passes[2];
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] expected_events;
    bit chain1_first;
    longint unsigned start;
    for (int c = 0; c < 2; c++)
      read_register(chain_register(c, FIT_COUNT), passes[c]);
    wait_cycles(100);
    write_register(CONTROL_ADDR, 32'h3);
    for (int c = 0; c < 2; c++)
      forget_sums(c);
    check_state(0, ARMED, what);
    if (order) begin
      send_slot(1, 0);
      wait_cycles(5);
      send_slot(0, 0);
    end else begin
      fork
        send_slot(0, 0);
        send_slot(1, 0);
      join
    end
    chain1_first = 0;
    start = cycle_now;
    do begin
      read_status(status);
      // A capture command right behind the last pair finds the accumulator still busy
      if (rearm && chain_state(status, 1) == IDLE) begin
        write_register(CONTROL_ADDR, 32'h2);
        forget_sums(1);
        check_state(1, ARMED, {what, ", chain 1 armed right after its capture"});
        write_register(chain_register(1, ENABLE), 32'h0);
        rearm = 0;
      end
      check_count++;
      if (chain_state(status, 0) == SOLVE && chain_state(status, 1) == QUEUED && order)
        fail($sformatf("%s: chain 0 solved ahead of chain 1, whose capture ended first", what));
      if (chain_state(status, 1) == SOLVE && chain_state(status, 0) == QUEUED)
        chain1_first = 1;
    end while ((chain_state(status, 0) != IDLE || chain_state(status, 1) != IDLE) && cycle_now - start < 12000);
    check_count++;
    if (chain_state(status, 0) != IDLE || chain_state(status, 1) != IDLE)
      fail($sformatf("%s: chains %s and %s, expected IDLE", what, state_name(chain_state(status, 0)),
                     state_name(chain_state(status, 1))));
    if (order && !chain1_first)
      fail($sformatf("%s: chain 1 was never seen solving while chain 0 waited", what));

    expected_events = 0;
    for (int c = 0; c < 2; c++) begin
      longint coef[8][2];
      string prefix;
      prefix = $sformatf("%s, chain %0d", what, c);
      if (!setting[c][ENABLE / 4][ENABLE_CAPTURE])
        continue;
      check_capture(c, prefix);
      check_fit(c, passes[c], prefix);
      if (setting[c][ENABLE / 4][ENABLE_FIT])
        expected_events[8 * c + (solve_fit(model_sums[c], model_ridge[c], 32'd0, coef) ? EVENT_FIT_DONE
                                                                                         : EVENT_LOW_PIVOT)] = 1;
    end
    check_events(expected_events, what);
    clear_events();
  endtask

  task automatic test_solver();
    logic [31:0] status;
    current_step = "solver";
    full_reset("solver");
    arm_monitors();
    for (int c = 0; c < 2; c++) begin
      set_expected_latency(c, 0);
      model_forget[c] = 0;
      forget_sums(c);
    end
    u_chain0.mode = CONSTANT;
    u_chain1.mode = CONSTANT;
    u_chain0.value_check = 1;
    u_chain1.value_check = 1;

    // Zero pivot beside a power-of-two pivot of 2^14
    prepare_fit(0, 3'b011, 32'd0, 0, 32'd0, 12'd900, 12'd300, 12'd800, 12'd200);
    prepare_fit(1, 3'b011, 32'd1, 0, 32'h4680_0000, 12'd1000, 12'd1000, 12'hFFB, 12'd5);
    run_fits(0, 0, "zero and power-of-two pivots");

    // A pivot of 2^127, whose reciprocal underflows, beside one of 2^-126, whose products overflow
    prepare_fit(0, 3'b011, 32'h4000, 0, 32'h7F00_0000, 12'd700, 12'hD00, 12'd600, 12'hE00);
    prepare_fit(1, 3'b011, 32'd1, 0, 32'h0080_0000, 12'h900, 12'd1500, 12'hFFB, 12'hFFC);
    run_fits(0, 0, "underflow and overflow");

    // Sums just below 2^31 on chain 0, a capture with no fit on chain 1, which is armed again
    // as soon as it is idle
    prepare_fit(0, 3'b011, 32'hFFFF, 0, 32'h4D00_0000, 12'h7FF, 12'h7FF, 12'h7FF, 12'h7FF);
    prepare_fit(1, 3'b001, 32'h4000, 0, 32'h4980_0000, 12'd500, 12'hCE0, 12'd450, 12'hD40);
    run_fits(0, 1, "large sums and a capture alone");

    // Chain 1's capture ends first and chain 0 joins the queue while chain 1 still waits. The
    // forgetting factor lifts chain 0's sums to 2^31 and more.
    prepare_fit(0, 3'b011, 32'hFFFF, 1, 32'h4D00_0000, 12'h7FF, 12'h7FF, 12'h7FF, 12'h7FF);
    prepare_fit(1, 3'b011, 32'h4000, 0, 32'h4980_0000, 12'd500, 12'hCE0, 12'd450, 12'hD40);
    run_fits(1, 0, "queue order and sums above 2^31");

    u_chain0.value_check = 0;
    u_chain1.value_check = 0;
    wait_cycles(2);
    u_chain0.mode = HOLD;
    u_chain1.mode = HOLD;
    u_chain0.drive(0);
    u_chain1.drive(0);
    u_chain0.drive_observation(0);
    u_chain1.drive_observation(0);
    wait_cycles(80);
    read_status(status);
    expect_equal("solver end, STATUS", status, 0);
  endtask

  // Runs
  task automatic sustained_figures();
    int figure;
    int latency;
    bit seen[2][7];
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 7; k++)
        seen[c][k] = 0;

    // The case must hold offsets -3, 0 and +3 on both chains
    for (int c = 0; c < 2; c++) begin
      int offset;
      offset = (info.env_latency[c] > 45) ? info.env_latency[c] - 45 : 45 - info.iq_latency[c];
      seen[c][offset + 3] = 1;
      for (int s = 0; s < info.offset_steps[c]; s++)
        seen[c][info.offset_value[c][s] + 3] = 1;
      check_count++;
      if (!seen[c][0] || !seen[c][3] || !seen[c][6])
        fail($sformatf("the sustained case does not cover offsets -3, 0 and +3 on chain %0d", c));
    end

    figure = u_chain0.busy_figure();
    if (u_chain1.busy_figure() < figure)
      figure = u_chain1.busy_figure();
    latency = (u_chain0.max_latency > u_chain1.max_latency) ? u_chain0.max_latency : u_chain1.max_latency;
    $display("FIGURE sustained_samples_per_kcycle %0d", figure);
    $display("FIGURE latency_max_cycles %0d", latency);
    check_count++;
    if (figure < 1000)
      fail($sformatf("%0d valid samples per 1000 busy cycles, expected 1000", figure));
  endtask

  // Each run's program is its own process, which keeps the compiled code of any one process small
  bit run_started = 0;
  bit run_finished = 0;
  bit cases_done = 0;

  initial begin
    string cases[$];
    wait (run_started);
    case (test_name)
      "sustained": begin
        minus_four = 1;
        cases = '{"sustained"};
      end
      "refit": begin
        refit_disturb = 1;
        cases = '{"refit"};
      end
      "fits":
        cases = '{"refit_swap", "constant_supply", "low_pivot"};
      "datapath":
        cases = '{"farrow_supply", "saturate_gaps"};
      default: ;
    endcase
    foreach (cases[k])
      run_case(cases[k]);
    refit_disturb = 0;
    if (test_name == "sustained")
      sustained_figures();
    cases_done = 1;
    if (test_name != "refit" && test_name != "datapath" && cases.size() > 0)
      run_finished = 1;
  end

  initial begin
    wait (run_started);
    if (test_name == "datapath") begin
      wait (cases_done);
      test_constant_envelopes();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "refit") begin
      wait (cases_done);
      test_both_captures();
      test_idle_chain();
      $display("FIGURE point_cycles %0d", point_figure);
      $display("FIGURE refit_cycles %0d", refit_figure);
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "memory") begin
      full_reset("memory");
      check_reset_values("memory");
      test_register_map();
      test_memory_access();
      test_commands_idle_and_armed();
      test_alternation();
      test_swaps();
      test_cancel_sweep();
      test_capture_stop();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "solver") begin
      test_solver();
      run_finished = 1;
    end
  end

  // Watchdog
  initial begin
    wait (cycle_now > watchdog_cycles);
    $display("ERROR cycle %0d watchdog: run %s did not finish (step %s)", cycle_now, test_name, current_step);
    $display("BENCH FAIL");
    $finish;
  end

  // A bus that stops answering would only repeat its errors until the watchdog
  always @(negedge core_clk) begin
    if (u_axi.timeouts >= 8) begin
      $display("ERROR cycle %0d AXI transfers time out, run %s stopped (step %s)", cycle_now, test_name,
               current_step);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic finish_run();
    int per_kcycle;
    $display("summary: run %s, %0d core cycles, %0d checks, %0d errors", test_name, cycle_now, check_count,
             error_count);
    $display("summary: chain 0 latency %0d..%0d, chain 1 latency %0d..%0d, %0d and %0d samples out",
             u_chain0.min_latency, u_chain0.max_latency, u_chain1.min_latency, u_chain1.max_latency,
             u_chain0.outputs_seen, u_chain1.outputs_seen);
    $display("summary: %0d writes and %0d reads on AXI, memory answers within %0d AXI cycles", u_axi.write_accepts,
             u_axi.read_accepts, u_axi.longest_memory_latency);
    $display("FIGURE cycles %0d", cycle_now);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    settings_to_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    $display("run %s", test_name);
    core_rst_n = 0;
    s_axi_aresetn = 0;
    case (test_name)
      "sustained": watchdog_cycles = 200_000;
      "refit":     watchdog_cycles = 400_000;
      "fits":      watchdog_cycles = 400_000;
      "datapath":  watchdog_cycles = 300_000;
      "memory":    watchdog_cycles = 300_000;
      "resets":    watchdog_cycles = 200_000;
      "solver":    watchdog_cycles = 200_000;
      default: begin
        fail($sformatf("no run named %s", test_name));
        run_finished = 1;
      end
    endcase
    run_started = 1;
    wait (run_finished);
    finish_run();
  end

endmodule
