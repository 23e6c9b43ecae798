// Engine memory port: shadow-set writes and reads, capture buffer reads, read return
//
// Every mem_* request is registered at the partition edge and reaches the macros one
// cycle later. For a request that the engine drives after edge E, a write lands in its
// macro at edge E + 2, and a read is taken by the macro at edge E + 2 and driven on
// mem_rd_done and mem_rd_data after edge E + 3, so the read is 3 cycles pin to pin. A
// macro whose set the datapath reads at stage 35 serves only the datapath, which also
// blocks the old set between a commit and its done.

module table_access (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mem_wr0_valid,
  input  logic [1:0]   mem_wr0_bank,
  input  logic [7:0]   mem_wr0_addr,
  input  logic [33:0]  mem_wr0_data,
  input  logic         mem_wr1_valid,
  input  logic [1:0]   mem_wr1_bank,
  input  logic [7:0]   mem_wr1_addr,
  input  logic [33:0]  mem_wr1_data,
  input  logic         mem_rd_valid,
  input  logic         mem_rd_capture,
  input  logic [1:0]   mem_rd_bank,
  input  logic [7:0]   mem_rd_addr,
  output logic         mem_rd_done,
  output logic [63:0]  mem_rd_data,
  input  logic         active_set,
  input  logic [31:0]  datapath_addr,
  input  logic         datapath_set,
  output logic [7:0]   table_ce,
  output logic [7:0]   table_we,
  output logic [63:0]  table_addr,
  output logic [271:0] table_wdata,
  input  logic [271:0] table_rdata,
  output logic         capture_read,
  output logic [7:0]   capture_read_addr,
  input  logic [63:0]  capture_read_data,
  input  logic         pair_valid,
  input  logic [63:0]  pair_word
);

  // Request registers
  logic        wr0_valid;
  logic        wr1_valid;
  logic        rd_valid;
  logic [1:0]  wr0_bank;
  logic [7:0]  wr0_addr;
  logic [33:0] wr0_data;
  logic [1:0]  wr1_bank;
  logic [7:0]  wr1_addr;
  logic [33:0] wr1_data;
  logic        rd_capture;
  logic [1:0]  rd_bank;
  logic [7:0]  rd_addr;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr0_valid <= 1'b0;
      wr1_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      wr0_valid <= mem_wr0_valid;
      wr1_valid <= mem_wr1_valid;
      rd_valid <= mem_rd_valid;
    end
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (mem_wr0_valid | mem_wr1_valid | mem_rd_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    wr0_bank <= mem_wr0_bank;
    wr0_addr <= mem_wr0_addr;
    wr0_data <= mem_wr0_data;
    wr1_bank <= mem_wr1_bank;
    wr1_addr <= mem_wr1_addr;
    wr1_data <= mem_wr1_data;
    rd_capture <= mem_rd_capture;
    rd_bank <= mem_rd_bank;
    rd_addr <= mem_rd_addr;
  end

  // Table macros, index 4 set + bank
  logic shadow_set;

  assign shadow_set = ~active_set;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [1:0] bank;
      logic       set;
      logic       port_owned;
      logic       write0;
      logic       write1;
      logic       read;
      bank = 2'(m);
      set = m[2];
      port_owned = (set != datapath_set) && (set == shadow_set);
      write0 = port_owned && wr0_valid && (wr0_bank == bank);
      write1 = port_owned && wr1_valid && (wr1_bank == bank);
      read = port_owned && rd_valid && !rd_capture && (rd_bank == bank);
      if (set == datapath_set) begin
        table_ce[m] = 1'b1;
        table_we[m] = 1'b0;
        table_addr[8*m +: 8] = datapath_addr[8*bank +: 8];
      end else begin
        table_ce[m] = write0 | write1 | read;
        table_we[m] = write0 | write1;
        table_addr[8*m +: 8] = write0 ? wr0_addr : (write1 ? wr1_addr : rd_addr);
      end
      table_wdata[34*m +: 34] = write0 ? wr0_data : wr1_data;
    end
  end

  // Capture buffer reads
  assign capture_read = rd_valid & rd_capture;
  assign capture_read_addr = rd_addr;

  // Read return
  logic       return_valid;
  logic       return_capture;
  logic [2:0] return_macro;
  logic [63:0] return_data;
  logic       data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      mem_rd_done <= 1'b0;
    end else begin
      return_valid <= rd_valid;
      mem_rd_done <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_capture <= rd_capture;
    return_macro <= {shadow_set, rd_bank};
  end

  assign return_data = return_capture ? capture_read_data : {30'd0, table_rdata[34*return_macro +: 34]};

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (pair_valid | return_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst)
      mem_rd_data <= '0;
    else
      mem_rd_data <= pair_valid ? pair_word : return_data;
  end

endmodule
