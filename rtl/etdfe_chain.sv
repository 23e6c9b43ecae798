// One transmit chain of the envelope-tracking front end with its ten SRAM macros
//
// A sample enters the stage 0 register, gets its envelope from the CORDIC, and is written
// into the I/Q delay memory at stage 8 while the shaper looks four samples ahead in each
// of its three passes. The Farrow reads it back as the shaped level reaches the supply
// map, so the supply index and the delayed I/Q meet at the table index register
// (stage 33). The table gain is interpolated and applied by stage 44, and both outputs
// leave their registers at stage 45 plus the offset.

module etdfe_chain (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_valid,
  input  logic        in_slot,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_valid,
  output logic [11:0] env_supply,
  output logic        env_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,
  input  logic        obs_valid,
  input  logic [2:0]  cfg_offset,
  input  logic [11:0] cfg_floor,
  input  logic [15:0] cfg_scale,
  input  logic [11:0] cfg_supply_offset,
  input  logic [7:0]  cfg_fraction,
  input  logic [3:0]  cfg_loop_delay,
  input  logic [15:0] cfg_decimation,
  input  logic        mem_wr0_valid,
  input  logic [1:0]  mem_wr0_bank,
  input  logic [7:0]  mem_wr0_addr,
  input  logic [33:0] mem_wr0_data,
  input  logic        mem_wr1_valid,
  input  logic [1:0]  mem_wr1_bank,
  input  logic [7:0]  mem_wr1_addr,
  input  logic [33:0] mem_wr1_data,
  input  logic        mem_rd_valid,
  input  logic        mem_rd_capture,
  input  logic [1:0]  mem_rd_bank,
  input  logic [7:0]  mem_rd_addr,
  output logic        mem_rd_done,
  output logic [63:0] mem_rd_data,
  input  logic        mem_cap_start,
  input  logic        mem_cap_stop,
  output logic        mem_cap_valid,
  output logic        mem_cap_done,
  input  logic        mem_swap_req,
  output logic        mem_swap_commit,
  output logic        mem_swap_done,
  output logic        mem_set_valid,
  output logic        mem_active_set,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic clk;
  logic rst;

  assign clk = core_clk;
  assign rst = ~rst_n;

  // Settings registers
  logic [2:0]  offset;
  logic [11:0] floor;
  logic [15:0] scale;
  logic [11:0] supply_offset;
  logic [7:0]  fraction;
  logic [3:0]  loop_delay;
  logic [15:0] decimation;

  always_ff @(posedge clk) begin
    offset <= cfg_offset;
    floor <= cfg_floor;
    scale <= cfg_scale;
    supply_offset <= cfg_supply_offset;
    fraction <= cfg_fraction;
    loop_delay <= cfg_loop_delay;
    decimation <= cfg_decimation;
  end

  // Stage 0: input register
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_valid;
  logic        sample_slot;

  always_ff @(posedge clk) begin
    sample_i <= in_valid ? in_i : 12'd0;
    sample_q <= in_valid ? in_q : 12'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_slot <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_slot <= in_valid & in_slot;
    end
  end

  // Swap commit on the stage 0 sample
  logic commit;
  logic active_set;
  logic done_marker;

  swap_control u_swap_control (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .swap_request   (mem_swap_req),
    .sample_valid   (sample_valid),
    .sample_slot    (sample_slot),
    .done_marker    (done_marker),
    .commit         (commit),
    .active_set     (active_set),
    .mem_swap_commit(mem_swap_commit),
    .mem_swap_done  (mem_swap_done),
    .mem_set_valid  (mem_set_valid),
    .mem_active_set (mem_active_set)
  );

  // Stages 1 to 7: envelope
  logic [11:0] envelope7;
  logic [11:0] i7;
  logic [11:0] q7;
  logic        valid7;
  logic        slot7;
  logic        marker7;

  cordic_vector u_cordic_vector (
    .clk       (clk),
    .rst       (rst),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .in_valid  (sample_valid),
    .in_slot   (sample_slot),
    .in_marker (commit),
    .envelope  (envelope7),
    .out_i     (i7),
    .out_q     (q7),
    .out_valid (valid7),
    .out_slot  (slot7),
    .out_marker(marker7)
  );

  // Stages 8 to 32: I/Q delay and Farrow
  logic [5:0]  delay_write_addr;
  logic [63:0] delay_write_data;
  logic [5:0]  delay_read_addr;
  logic [63:0] delay_read_data;
  logic [11:0] tap_envelope;
  logic [11:0] delayed_i;
  logic [11:0] delayed_q;
  logic [11:0] delayed_envelope;
  logic        valid32;
  logic        slot32;
  logic        marker32;

  sram_64x64_1r1w u_delay_memory (
    .clk         (clk),
    .read_enable (1'b1),
    .read_addr   (delay_read_addr),
    .read_data   (delay_read_data),
    .write_enable(1'b1),
    .write_addr  (delay_write_addr),
    .write_data  (delay_write_data)
  );

  farrow_delay u_farrow_delay (
    .clk              (clk),
    .rst              (rst),
    .fraction         (fraction),
    .in_i             (i7),
    .in_q             (q7),
    .in_envelope      (envelope7),
    .in_valid         (valid7),
    .in_slot          (slot7),
    .in_marker        (marker7),
    .memory_write_addr(delay_write_addr),
    .memory_write_data(delay_write_data),
    .memory_read_addr (delay_read_addr),
    .memory_read_data (delay_read_data),
    .tap_envelope     (tap_envelope),
    .out_i            (delayed_i),
    .out_q            (delayed_q),
    .out_envelope     (delayed_envelope),
    .out_valid        (valid32),
    .out_slot         (slot32),
    .out_marker       (marker32)
  );

  // Stages 8 to 29: shaper
  logic [11:0] level29;

  envelope_shaper u_envelope_shaper (
    .clk         (clk),
    .envelope    (envelope7),
    .floor       (floor),
    .tap_envelope(tap_envelope),
    .level       (level29)
  );

  // Stages 30 to 32: supply map
  logic [11:0] supply32;
  logic [5:0]  supply_index;

  supply_map u_supply_map (
    .clk          (clk),
    .level        (level29),
    .scale        (scale),
    .supply_offset(supply_offset),
    .fraction     (fraction),
    .supply       (supply32),
    .supply_index (supply_index)
  );

  // Stages 33 to 38: table read
  logic [5:0]   index_supply;
  logic [9:0]   index_envelope;
  logic [31:0]  datapath_addr;
  logic         datapath_set;
  logic [135:0] set0_data;
  logic [135:0] set1_data;
  logic [135:0] corners;
  logic [1:0]   supply_fraction;
  logic [3:0]   envelope_fraction;
  logic         valid38;
  logic         slot38;

  table_read u_table_read (
    .clk              (clk),
    .rst              (rst),
    .supply_index     (supply_index),
    .envelope_index   (delayed_envelope[11:2]),
    .in_valid         (valid32),
    .in_slot          (slot32),
    .in_marker        (marker32),
    .index_supply     (index_supply),
    .index_envelope   (index_envelope),
    .bank_addr        (datapath_addr),
    .read_set         (datapath_set),
    .set0_data        (set0_data),
    .set1_data        (set1_data),
    .corners          (corners),
    .supply_fraction  (supply_fraction),
    .envelope_fraction(envelope_fraction),
    .out_valid        (valid38),
    .out_slot         (slot38),
    .out_marker       (done_marker)
  );

  // Table macros, index 4 set + bank
  logic [7:0]   table_ce;
  logic [7:0]   table_we;
  logic [63:0]  table_addr;
  logic [271:0] table_wdata;
  logic [271:0] table_rdata;

  for (genvar m = 0; m < 8; m++) begin : g_table
    sram_256x34 u_bank (
      .clk  (clk),
      .ce   (table_ce[m]),
      .we   (table_we[m]),
      .addr (table_addr[8*m +: 8]),
      .wdata(table_wdata[34*m +: 34]),
      .rdata(table_rdata[34*m +: 34])
    );
  end

  assign set0_data = table_rdata[135:0];
  assign set1_data = table_rdata[271:136];

  // Engine memory port
  logic        capture_read;
  logic [7:0]  capture_read_addr;
  logic [63:0] capture_read_data;
  logic        pair_valid;
  logic [63:0] pair_word;

  table_access u_table_access (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .mem_wr0_valid    (mem_wr0_valid),
    .mem_wr0_bank     (mem_wr0_bank),
    .mem_wr0_addr     (mem_wr0_addr),
    .mem_wr0_data     (mem_wr0_data),
    .mem_wr1_valid    (mem_wr1_valid),
    .mem_wr1_bank     (mem_wr1_bank),
    .mem_wr1_addr     (mem_wr1_addr),
    .mem_wr1_data     (mem_wr1_data),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_capture   (mem_rd_capture),
    .mem_rd_bank      (mem_rd_bank),
    .mem_rd_addr      (mem_rd_addr),
    .mem_rd_done      (mem_rd_done),
    .mem_rd_data      (mem_rd_data),
    .active_set       (active_set),
    .datapath_addr    (datapath_addr),
    .datapath_set     (datapath_set),
    .table_ce         (table_ce),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata),
    .capture_read     (capture_read),
    .capture_read_addr(capture_read_addr),
    .capture_read_data(capture_read_data),
    .pair_valid       (pair_valid),
    .pair_word        (pair_word)
  );

  // Stages 39 to 41: interpolation
  logic [16:0] gain_i;
  logic [16:0] gain_q;
  logic        valid41;
  logic        slot41;

  bilinear_interp u_bilinear_interp (
    .clk              (clk),
    .rst              (rst),
    .corners          (corners),
    .supply_fraction  (supply_fraction),
    .envelope_fraction(envelope_fraction),
    .in_valid         (valid38),
    .in_slot          (slot38),
    .gain_i           (gain_i),
    .gain_q           (gain_q),
    .out_valid        (valid41),
    .out_slot         (slot41)
  );

  // Delayed I/Q from stage 32 to 41
  logic [23:0] sample41;

  delay_line #(.WIDTH(24), .DEPTH(9)) u_sample_delay (
    .clk(clk),
    .rst(rst),
    .in ({delayed_i, delayed_q}),
    .out(sample41)
  );

  // Stages 42 to 44: predistortion
  logic [11:0] predistorted_i;
  logic [11:0] predistorted_q;
  logic        valid44;
  logic        slot44;

  complex_gain u_complex_gain (
    .clk      (clk),
    .rst      (rst),
    .in_i     (sample41[23:12]),
    .in_q     (sample41[11:0]),
    .gain_i   (gain_i),
    .gain_q   (gain_q),
    .in_valid (valid41),
    .in_slot  (slot41),
    .out_i    (predistorted_i),
    .out_q    (predistorted_q),
    .out_valid(valid44),
    .out_slot (slot44)
  );

  // Table position from stage 33 to 44, supply target from stage 32 to 44
  logic [15:0] position44;
  logic [11:0] supply44;
  logic        supply_valid44;

  delay_line #(.WIDTH(16), .DEPTH(11)) u_position_delay (
    .clk(clk),
    .rst(rst),
    .in ({index_supply, index_envelope}),
    .out(position44)
  );

  delay_line #(.WIDTH(12), .DEPTH(12)) u_supply_delay (
    .clk(clk),
    .rst(rst),
    .in (supply32),
    .out(supply44)
  );

  delay_line #(.WIDTH(1), .DEPTH(12), .RESET(1'b1)) u_supply_valid_delay (
    .clk(clk),
    .rst(rst),
    .in (valid32),
    .out(supply_valid44)
  );

  // Stages 45 to 48: alignment and output registers
  logic        reference_slot;
  logic [15:0] reference_position;

  output_align u_output_align (
    .clk            (clk),
    .rst            (rst),
    .offset         (offset),
    .in_i           (predistorted_i),
    .in_q           (predistorted_q),
    .in_valid       (valid44),
    .in_slot        (slot44),
    .in_position    (position44),
    .in_supply      (supply44),
    .in_supply_valid(supply_valid44),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_valid      (out_valid),
    .out_slot       (reference_slot),
    .out_position   (reference_position),
    .env_supply     (env_supply),
    .env_valid      (env_valid)
  );

  // Capture
  logic        buffer_ce;
  logic        buffer_we;
  logic [7:0]  buffer_addr;
  logic [63:0] buffer_wdata;
  logic [63:0] buffer_rdata;

  capture_unit u_capture_unit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .loop_delay        (loop_delay),
    .decimation        (decimation),
    .mem_cap_start     (mem_cap_start),
    .mem_cap_stop      (mem_cap_stop),
    .reference_i       (out_i),
    .reference_q       (out_q),
    .reference_valid   (out_valid),
    .reference_slot    (reference_slot),
    .reference_position(reference_position),
    .obs_i             (obs_i),
    .obs_q             (obs_q),
    .obs_valid         (obs_valid),
    .port_read         (capture_read),
    .port_read_addr    (capture_read_addr),
    .port_read_data    (capture_read_data),
    .pair_valid        (pair_valid),
    .pair_word         (pair_word),
    .mem_cap_valid     (mem_cap_valid),
    .mem_cap_done      (mem_cap_done),
    .buffer_ce         (buffer_ce),
    .buffer_we         (buffer_we),
    .buffer_addr       (buffer_addr),
    .buffer_wdata      (buffer_wdata),
    .buffer_rdata      (buffer_rdata)
  );

  sram_256x64 u_capture_buffer (
    .clk  (clk),
    .ce   (buffer_ce),
    .we   (buffer_we),
    .addr (buffer_addr),
    .wdata(buffer_wdata),
    .rdata(buffer_rdata)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
