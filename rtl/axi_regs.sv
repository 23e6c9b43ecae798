// AXI4-Lite register file on axi_clk. One transfer is served at a time: the
// slave picks a waiting write or read (alternating when both wait), raises
// ready for one cycle and answers in the cycle after the handshake, or after
// the engine's reply for a memory access. The bus interface takes the AXI
// reset and the settings take the core reset. While the core domain is in
// reset only ID and STATUS are taken, so every other transfer waits.

module axi_regs #(
  parameter int LANES = 1
) (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_in_reset,
  input  logic        scan_en,
  output logic        regs_at_reset,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Chain settings
  output logic [2:0]  cfg_offset_ch0,
  output logic [11:0] cfg_floor_ch0,
  output logic [15:0] cfg_scale_ch0,
  output logic [11:0] cfg_supply_offset_ch0,
  output logic [7:0]  cfg_fraction_ch0,
  output logic [3:0]  cfg_loop_delay_ch0,
  output logic [15:0] cfg_decimation_ch0,
  output logic [2:0]  cfg_offset_ch1,
  output logic [11:0] cfg_floor_ch1,
  output logic [15:0] cfg_scale_ch1,
  output logic [11:0] cfg_supply_offset_ch1,
  output logic [7:0]  cfg_fraction_ch1,
  output logic [3:0]  cfg_loop_delay_ch1,
  output logic [15:0] cfg_decimation_ch1,

  // Engine settings and commands
  output logic [2:0]  cfg_enable_ch0,
  output logic [15:0] cfg_gain_inv_ch0,
  output logic [2:0]  cfg_forget_ch0,
  output logic [31:0] cfg_ridge_ch0,
  output logic [31:0] cfg_pivot_min_ch0,
  output logic [2:0]  cfg_enable_ch1,
  output logic [15:0] cfg_gain_inv_ch1,
  output logic [2:0]  cfg_forget_ch1,
  output logic [31:0] cfg_ridge_ch1,
  output logic [31:0] cfg_pivot_min_ch1,
  output logic [1:0]  cmd_capture,
  output logic [1:0]  cmd_swap,
  output logic [1:0]  cmd_cancel,
  output logic [9:0]  events_clear,
  output logic        events_clear_strobe,

  // Engine memory access
  output logic        mem_req,
  output logic        mem_write,
  output logic        mem_chain,
  output logic        mem_capture,
  output logic [9:0]  mem_index,
  output logic        mem_word,
  output logic [31:0] mem_wdata,
  input  logic        mem_ack,
  input  logic [1:0]  mem_resp,
  input  logic [31:0] mem_rdata,

  // Engine status
  input  logic [4:0]  events_ch0,
  input  logic [4:0]  events_ch1,
  input  logic [2:0]  state_ch0,
  input  logic [2:0]  state_ch1,
  input  logic [1:0]  set_valid,
  input  logic [1:0]  active_set,
  input  logic [8:0]  capture_count_ch0,
  input  logic [15:0] refit_cycles_ch0,
  input  logic [15:0] point_cycles_ch0,
  input  logic [15:0] swap_count_ch0,
  input  logic [15:0] pass_count_ch0,
  input  logic [8:0]  capture_count_ch1,
  input  logic [15:0] refit_cycles_ch1,
  input  logic [15:0] point_cycles_ch1,
  input  logic [15:0] swap_count_ch1,
  input  logic [15:0] pass_count_ch1
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // One-hot bus states, all zero when idle
  localparam int WRITE_ACCEPT = 0;
  localparam int READ_ACCEPT = 1;
  localparam int MEMORY_WAIT = 2;
  localparam int WRITE_RESPONSE = 3;
  localparam int READ_RESPONSE = 4;

  (* fsm_encoding = "none" *) logic [4:0] bus_state;
  logic        read_turn;
  logic [1:0]  response;
  logic [31:0] read_data;

  logic        request_write;
  logic [15:2] request_address;
  logic [3:0]  request_strobe;
  logic [31:0] request_data;

  logic        memory_request;
  logic        memory_release;
  logic        memory_owned;

  // Choice of the next transfer
  logic write_allowed;
  logic read_allowed;
  logic write_waiting;
  logic read_waiting;
  logic bus_free;
  logic take_write;
  logic take_read;

  assign write_allowed = ~core_in_reset | (s_axi_awaddr[15:3] == 13'd0);
  assign read_allowed = ~core_in_reset | (s_axi_araddr[15:3] == 13'd0);
  assign write_waiting = s_axi_awvalid & s_axi_wvalid & write_allowed;
  assign read_waiting = s_axi_arvalid & read_allowed;

  // An engine access abandoned by an AXI reset keeps mem_req and the request
  // fields until the engine answers, so no new transfer is taken before that.
  assign bus_free = (bus_state == 5'd0) & ~memory_request & ~axi_reset;
  assign take_write = bus_free & write_waiting & (~read_waiting | ~read_turn);
  assign take_read = bus_free & read_waiting & (~write_waiting | read_turn);

  // Request capture
  logic capture_enable;
  logic capture_clock;

  assign capture_enable = take_write | take_read | core_in_reset;

  clock_gate u_capture_gate (
    .clk        (axi_clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  // The fields are cleared by the core reset only. An AXI reset must leave
  // them alone, because they drive an engine access that may still be open.
  always_ff @(posedge capture_clock) begin
    if (take_write | take_read) begin
      request_write <= take_write;
      request_address <= take_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
      request_strobe <= s_axi_wstrb;
    end else begin
      request_write <= 1'b0;
      request_address <= '0;
      request_strobe <= 4'd0;
    end
  end

  always_ff @(posedge capture_clock) begin
    request_data <= s_axi_wdata;
  end

  // Address decode
  logic global_hit;
  logic chain_register_hit;
  logic memory_hit;
  logic request_chain;
  logic [1:0] global_offset;
  logic [3:0] register_offset;
  logic memory_allowed;

  assign global_hit = (request_address[15:4] == 12'd0);
  assign chain_register_hit = (request_address[15:7] == 9'b0_0000_0010);
  assign memory_hit = request_address[14] & (~request_address[13] | (request_address[12:11] == 2'b00));
  assign request_chain = request_address[6];
  assign global_offset = request_address[3:2];
  assign register_offset = request_address[5:2];
  assign memory_allowed = ~request_write | (request_strobe == 4'hF);

  // A master drops its valids under ready only when it enters an AXI reset,
  // which reaches this block a few cycles later. Without the handshake the
  // transfer writes, commands and starts nothing, and the bus returns to idle.
  logic write_handshake;
  logic read_handshake;

  assign write_handshake = bus_state[WRITE_ACCEPT] & s_axi_awvalid & s_axi_wvalid;
  assign read_handshake = bus_state[READ_ACCEPT] & s_axi_arvalid;

  // Register writes happen on the handshake edge
  logic write_commit;
  logic control_write;
  logic events_write;

  assign write_commit = write_handshake & ~axi_reset;
  assign control_write = write_commit & global_hit & (global_offset == 2'd2);
  assign events_write = write_commit & global_hit & (global_offset == 2'd3);

  // Command pulses
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      cmd_capture <= 2'd0;
      cmd_swap <= 2'd0;
      cmd_cancel <= 2'd0;
      events_clear <= 10'd0;
      events_clear_strobe <= 1'b0;
    end else begin
      cmd_capture <= control_write ? (request_data[1:0] & {2{request_strobe[0]}}) : 2'd0;
      cmd_swap <= control_write ? (request_data[5:4] & {2{request_strobe[0]}}) : 2'd0;
      cmd_cancel <= control_write ? (request_data[9:8] & {2{request_strobe[1]}}) : 2'd0;
      events_clear[4:0] <= events_write ? (request_data[4:0] & {5{request_strobe[0]}}) : 5'd0;
      events_clear[9:5] <= events_write ? (request_data[12:8] & {5{request_strobe[1]}}) : 5'd0;
      events_clear_strobe <= events_write;
    end
  end

  // Chain settings 0 to 11 (ENABLE to PIVOT_MIN): width and reset value
  localparam logic [12*6-1:0] SETTING_WIDTH = {6'd32, 6'd32, 6'd3, 6'd16, 6'd16, 6'd4,
                                               6'd8, 6'd12, 6'd16, 6'd12, 6'd3, 6'd3};
  localparam logic [12*32-1:0] SETTING_RESET = {32'd0, 32'd0, 32'd0, 32'h4000, 32'd16, 32'd0,
                                                32'd0, 32'd0, 32'h1000, 32'd0, 32'd0, 32'd0};
  localparam int ALIGN_OFFSET = 1;
  localparam int SUPPLY_OFFSET = 4;
  localparam int DECIMATION = 7;

  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data,
                                              input logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      merge_bytes[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
  endfunction

  // A write is taken as a signed 32-bit value and clamped
  function automatic logic [2:0] saturate_offset(input logic signed [31:0] value);
    if (value > 32'sd3)
      saturate_offset = 3'd3;
    else if (value < -32'sd3)
      saturate_offset = 3'b101;
    else
      saturate_offset = value[2:0];
  endfunction

  function automatic logic [15:0] saturate_decimation(input logic [31:0] value);
    if (value[31:16] != 16'd0)
      saturate_decimation = 16'hFFFF;
    else if (value[15:0] < 16'd16)
      saturate_decimation = 16'd16;
    else
      saturate_decimation = value[15:0];
  endfunction

  // Register values, 32 bits per register, chain 1 above chain 0. The read
  // image sign-extends the two signed settings.
  wire [2*12*32-1:0] setting_bits;
  wire [2*12*32-1:0] image_bits;

  // One clock gate per byte that a register holds, opened by a write with
  // that byte's strobe. A saturating register is written as a whole.
  for (genvar c = 0; c < 2; c++) begin : chain_settings
    logic        chain_write;
    logic [11:0] select;

    assign chain_write = write_commit & chain_register_hit & (request_chain == c);
    assign select = chain_write ? (12'd1 << register_offset) : 12'd0;

    for (genvar r = 0; r < 12; r++) begin : word
      localparam int WIDTH = int'(SETTING_WIDTH[6*r +: 6]);
      localparam int BASE = 32 * (12 * c + r);
      localparam logic [31:0] RESET = SETTING_RESET[32*r +: 32];

      if (r == ALIGN_OFFSET || r == SUPPLY_OFFSET) begin : signed_image
        assign image_bits[BASE +: 32] = {{(32 - WIDTH){setting_bits[BASE + WIDTH - 1]}}, setting_bits[BASE +: WIDTH]};
      end else begin : unsigned_image
        assign image_bits[BASE +: 32] = setting_bits[BASE +: 32];
      end

      if (WIDTH < 32) begin : unused
        assign setting_bits[BASE + WIDTH +: 32 - WIDTH] = '0;
      end

      if (r == ALIGN_OFFSET || r == DECIMATION) begin : saturating
        logic enable;
        logic gated_clock;
        logic [31:0] merged;
        logic [WIDTH-1:0] value;

        assign enable = core_in_reset | select[r];
        assign merged = merge_bytes(image_bits[BASE +: 32], request_data, request_strobe);

        clock_gate u_gate (
          .clk        (axi_clk),
          .enable     (enable),
          .test_enable(scan_en),
          .gated_clk  (gated_clock)
        );

        if (r == ALIGN_OFFSET) begin : clamp
          always_ff @(posedge gated_clock) begin
            if (core_in_reset)
              value <= RESET[WIDTH-1:0];
            else
              value <= saturate_offset(merged);
          end
        end else begin : clamp
          always_ff @(posedge gated_clock) begin
            if (core_in_reset)
              value <= RESET[WIDTH-1:0];
            else
              value <= saturate_decimation(merged);
          end
        end

        assign setting_bits[BASE +: WIDTH] = value;
      end else begin : bytes
        for (genvar b = 0; 8 * b < WIDTH; b++) begin : lane
          localparam int BITS = (WIDTH - 8 * b < 8) ? WIDTH - 8 * b : 8;
          logic enable;
          logic gated_clock;
          logic [BITS-1:0] value;

          assign enable = core_in_reset | (select[r] & request_strobe[b]);

          clock_gate u_gate (
            .clk        (axi_clk),
            .enable     (enable),
            .test_enable(scan_en),
            .gated_clk  (gated_clock)
          );

          always_ff @(posedge gated_clock) begin
            if (core_in_reset)
              value <= RESET[8*b +: BITS];
            else
              value <= request_data[8*b +: BITS];
          end

          assign setting_bits[BASE + 8 * b +: BITS] = value;
        end
      end
    end
  end

  // Settings out
  assign cfg_enable_ch0 = setting_bits[32*0 +: 3];
  assign cfg_offset_ch0 = setting_bits[32*1 +: 3];
  assign cfg_floor_ch0 = setting_bits[32*2 +: 12];
  assign cfg_scale_ch0 = setting_bits[32*3 +: 16];
  assign cfg_supply_offset_ch0 = setting_bits[32*4 +: 12];
  assign cfg_fraction_ch0 = setting_bits[32*5 +: 8];
  assign cfg_loop_delay_ch0 = setting_bits[32*6 +: 4];
  assign cfg_decimation_ch0 = setting_bits[32*7 +: 16];
  assign cfg_gain_inv_ch0 = setting_bits[32*8 +: 16];
  assign cfg_forget_ch0 = setting_bits[32*9 +: 3];
  assign cfg_ridge_ch0 = setting_bits[32*10 +: 32];
  assign cfg_pivot_min_ch0 = setting_bits[32*11 +: 32];
  assign cfg_enable_ch1 = setting_bits[32*12 +: 3];
  assign cfg_offset_ch1 = setting_bits[32*13 +: 3];
  assign cfg_floor_ch1 = setting_bits[32*14 +: 12];
  assign cfg_scale_ch1 = setting_bits[32*15 +: 16];
  assign cfg_supply_offset_ch1 = setting_bits[32*16 +: 12];
  assign cfg_fraction_ch1 = setting_bits[32*17 +: 8];
  assign cfg_loop_delay_ch1 = setting_bits[32*18 +: 4];
  assign cfg_decimation_ch1 = setting_bits[32*19 +: 16];
  assign cfg_gain_inv_ch1 = setting_bits[32*20 +: 16];
  assign cfg_forget_ch1 = setting_bits[32*21 +: 3];
  assign cfg_ridge_ch1 = setting_bits[32*22 +: 32];
  assign cfg_pivot_min_ch1 = setting_bits[32*23 +: 32];

  // Register read
  logic [31:0] id_word;
  logic [31:0] status_word;
  logic [31:0] events_word;
  logic [31:0] global_read;
  logic [16*32-1:0] chain_images;
  logic [2:0] counter_select;
  logic [31:0] setting_read;
  logic [31:0] counter_read;
  logic [31:0] chain_read;
  logic [31:0] register_read_data;

  assign id_word = {16'hE7DF, 8'h01, 8'(LANES)};
  assign status_word = {12'd0, active_set[1], set_valid[1], active_set[0], set_valid[0],
                        1'b0, state_ch1, 1'b0, state_ch0, 7'd0, core_in_reset};
  assign events_word = {19'd0, events_ch1, 3'd0, events_ch0};

  always_comb begin
    case (global_offset)
      2'd0: global_read = id_word;
      2'd1: global_read = status_word;
      2'd3: global_read = events_word;
      default: global_read = 32'd0;
    endcase
  end

  // Offsets 12 to 15 read the engine's counters, so the top four words stay zero
  assign chain_images[12*32 +: 4*32] = '0;
  assign chain_images[0 +: 12*32] = request_chain ? image_bits[12*32 +: 12*32] : image_bits[0 +: 12*32];
  assign setting_read = chain_images[32 * register_offset +: 32];
  assign counter_select = {request_chain, register_offset[1:0]};

  always_comb begin
    case (counter_select)
      3'b000: counter_read = {23'd0, capture_count_ch0};
      3'b001: counter_read = {16'd0, refit_cycles_ch0};
      3'b010: counter_read = {16'd0, point_cycles_ch0};
      3'b011: counter_read = {pass_count_ch0, swap_count_ch0};
      3'b100: counter_read = {23'd0, capture_count_ch1};
      3'b101: counter_read = {16'd0, refit_cycles_ch1};
      3'b110: counter_read = {16'd0, point_cycles_ch1};
      default: counter_read = {pass_count_ch1, swap_count_ch1};
    endcase
  end

  assign chain_read = (register_offset[3:2] == 2'b11) ? counter_read : setting_read;

  always_comb begin
    if (global_hit)
      register_read_data = global_read;
    else if (chain_register_hit)
      register_read_data = chain_read;
    else
      register_read_data = 32'd0;
  end

  // Engine memory handshake
  logic memory_start;
  logic memory_done;
  logic memory_finish;
  logic [1:0] register_response;

  assign memory_start = (write_handshake | read_handshake | bus_state[MEMORY_WAIT])
                        & memory_hit & memory_allowed & ~memory_owned
                        & ~memory_request & ~memory_release & ~mem_ack
                        & ~core_in_reset & ~axi_reset;
  assign memory_done = memory_owned & memory_request & mem_ack;
  assign memory_finish = bus_state[MEMORY_WAIT] & (memory_done | core_in_reset);

  // The handshake side follows the engine, which shares the core reset, and
  // runs to its end through an AXI reset. The bus side then drops the reply.
  always_ff @(posedge axi_clk) begin
    if (core_in_reset) begin
      memory_request <= 1'b0;
      memory_release <= 1'b0;
    end else if (memory_start) begin
      memory_request <= 1'b1;
    end else if (memory_request & mem_ack) begin
      memory_request <= 1'b0;
      memory_release <= 1'b1;
    end else if (~mem_ack) begin
      memory_release <= 1'b0;
    end
  end

  assign mem_req = memory_request;
  assign mem_write = request_write;
  assign mem_chain = request_address[15];
  assign mem_capture = request_address[13];
  assign mem_index = request_address[13] ? {2'd0, request_address[10:3]} : request_address[12:3];
  assign mem_word = request_address[2];
  assign mem_wdata = request_data;

  always_comb begin
    if (memory_hit)
      register_response = RESP_SLVERR;
    else if (global_hit | chain_register_hit)
      register_response = RESP_OKAY;
    else
      register_response = RESP_DECERR;
  end

  // Bus state
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      bus_state <= 5'd0;
      read_turn <= 1'b0;
      response <= RESP_OKAY;
      memory_owned <= 1'b0;
    end else begin
      if (memory_start)
        memory_owned <= 1'b1;
      else if (memory_finish)
        memory_owned <= 1'b0;

      if (take_write) begin
        bus_state <= 5'd1 << WRITE_ACCEPT;
        read_turn <= 1'b1;
      end else if (take_read) begin
        bus_state <= 5'd1 << READ_ACCEPT;
        read_turn <= 1'b0;
      end else if (bus_state[WRITE_ACCEPT] | bus_state[READ_ACCEPT]) begin
        if (~write_handshake & ~read_handshake) begin
          bus_state <= 5'd0;
        end else if (memory_hit & memory_allowed & ~core_in_reset) begin
          bus_state <= 5'd1 << MEMORY_WAIT;
        end else begin
          bus_state <= bus_state[WRITE_ACCEPT] ? (5'd1 << WRITE_RESPONSE) : (5'd1 << READ_RESPONSE);
          response <= register_response;
        end
      end else if (memory_finish) begin
        bus_state <= request_write ? (5'd1 << WRITE_RESPONSE) : (5'd1 << READ_RESPONSE);
        response <= core_in_reset ? RESP_SLVERR : mem_resp;
      end else if (bus_state[WRITE_RESPONSE] & s_axi_bready) begin
        bus_state <= 5'd0;
      end else if (bus_state[READ_RESPONSE] & s_axi_rready) begin
        bus_state <= 5'd0;
      end
    end
  end

  // Read data
  logic read_data_enable;
  logic read_data_clock;

  // The gate is opened for the whole engine wait instead of by mem_ack. In a
  // zero-delay simulation a gate enable taken from a core_clk register can be
  // sampled a core cycle apart from the bus state, and the reply would be lost.
  assign read_data_enable = axi_reset | bus_state[READ_ACCEPT] | (bus_state[MEMORY_WAIT] & ~request_write);

  clock_gate u_read_data_gate (
    .clk        (axi_clk),
    .enable     (read_data_enable),
    .test_enable(scan_en),
    .gated_clk  (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (axi_reset | (bus_state[MEMORY_WAIT] & core_in_reset))
      read_data <= 32'd0;
    else if (bus_state[READ_ACCEPT])
      read_data <= register_read_data;
    else
      read_data <= mem_rdata;
  end

  // Every register with a reset at its reset value, for the divider hold. It
  // is decoded from the registers themselves, because a flag could power up
  // set. request_data has no reset.
  assign regs_at_reset = (bus_state == 5'd0) & ~read_turn & (response == RESP_OKAY) & ~memory_owned
                         & ~memory_request & ~memory_release
                         & ~request_write & (request_address == 14'd0) & (request_strobe == 4'd0)
                         & (read_data == 32'd0)
                         & (cmd_capture == 2'd0) & (cmd_swap == 2'd0) & (cmd_cancel == 2'd0)
                         & (events_clear == 10'd0) & ~events_clear_strobe
                         & (setting_bits == {2{SETTING_RESET}});

  // Outputs
  assign s_axi_awready = bus_state[WRITE_ACCEPT];
  assign s_axi_wready = bus_state[WRITE_ACCEPT];
  assign s_axi_arready = bus_state[READ_ACCEPT];
  assign s_axi_bvalid = bus_state[WRITE_RESPONSE];
  assign s_axi_rvalid = bus_state[READ_RESPONSE];
  assign s_axi_bresp = response;
  assign s_axi_rresp = response;
  assign s_axi_rdata = read_data;

endmodule
