// AXI access to the shadow tables and capture buffers, by a four-phase
// handshake from the AXI clock. A chain that is not IDLE answers SLVERR
// without touching its memories, a table write of word 0 only fills the
// staging register, and a read answers when the chain's read data comes back.
// After a chain leaves a capture we wait a few cycles before reading it, so
// that a pair still on its way cannot meet the read data.

module ls_memory_access (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Handshake with the register file
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic         mem_chain,
  input  logic         mem_capture,
  input  logic [9:0]   mem_index,
  input  logic         mem_word,
  input  logic [31:0]  mem_wdata,
  output logic         mem_ack,
  output logic [1:0]   mem_resp,
  output logic [31:0]  mem_rdata,

  // Chains
  input  logic [1:0]   chain_idle,
  input  logic [1:0]   read_done,
  input  logic [127:0] read_data,
  output logic [1:0]   read_valid,
  output logic         read_capture,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_addr,
  output logic [1:0]   write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_addr,
  output logic [33:0]  write_data,
  output logic [1:0]   access_busy
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [1:0] WAIT_REQUEST = 2'd0;
  localparam logic [1:0] WAIT_READ    = 2'd1;
  localparam logic [1:0] ANSWER       = 2'd2;

  // Cycles to wait after a chain was busy
  localparam logic [1:0] SETTLE = 2'd3;

  logic        req_q;
  logic [1:0]  phase_q;
  logic        chain_q;
  logic        capture_q;
  logic        word_q;
  logic [16:0] staged_q;
  logic [1:0][1:0] settle_q;
  logic        ready;
  logic        request;
  logic        table_write;
  logic        staging_write;
  logic [63:0] returned;
  logic [31:0] returned_word;

  // Point 64 s + e is in bank 2 s[0] + e[0] at address 32 s[3:1] + e[5:1]
  assign ready = chain_idle[mem_chain] & (settle_q[mem_chain] == 2'd0);
  assign request = req_q & ~mem_ack & (phase_q == WAIT_REQUEST);
  assign staging_write = request & ready & mem_write & ~mem_capture & ~mem_word;
  assign table_write = request & ready & mem_write & ~mem_capture & mem_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
      settle_q <= '0;
    end else begin
      req_q <= mem_req;
      for (int c = 0; c < 2; c++) begin
        if (~chain_idle[c])
          settle_q[c] <= SETTLE;
        else if (settle_q[c] != 2'd0)
          settle_q[c] <= settle_q[c] - 2'd1;
      end
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= WAIT_REQUEST;
      mem_ack <= 1'b0;
      mem_resp <= RESP_OKAY;
      read_valid <= 2'd0;
      write_valid <= 2'd0;
    end else begin
      read_valid <= 2'd0;
      write_valid <= 2'd0;
      case (phase_q)
        WAIT_REQUEST: begin
          if (request & ~chain_idle[mem_chain]) begin
            phase_q <= ANSWER;
            mem_ack <= 1'b1;
            mem_resp <= RESP_SLVERR;
          end else if (request & ready) begin
            if (mem_write) begin
              phase_q <= ANSWER;
              mem_ack <= 1'b1;
              mem_resp <= mem_capture ? RESP_SLVERR : RESP_OKAY;
              write_valid[mem_chain] <= table_write;
            end else begin
              phase_q <= WAIT_READ;
              read_valid[mem_chain] <= 1'b1;
            end
          end
        end
        WAIT_READ: begin
          if (read_done[chain_q]) begin
            phase_q <= ANSWER;
            mem_ack <= 1'b1;
            mem_resp <= RESP_OKAY;
          end
        end
        default: begin
          if (~req_q) begin
            phase_q <= WAIT_REQUEST;
            mem_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Access fields
  logic field_clk;

  clock_gate u_field_gate (
    .clk        (clk),
    .enable     (request | rst),
    .test_enable(scan_en),
    .gated_clk  (field_clk)
  );

  always_ff @(posedge field_clk) begin
    chain_q <= mem_chain;
    word_q <= mem_word;
    read_capture <= mem_capture;
    read_bank <= {mem_index[6], mem_index[0]};
    read_addr <= mem_capture ? mem_index[7:0] : {mem_index[9:7], mem_index[5:1]};
    write_addr <= {mem_index[9:7], mem_index[5:1]};
    write_data <= {staged_q, mem_wdata[16:0]};
  end

  // The capture flag and the bank are held once for reads and writes, since
  // synthesis merges copies and the RTL check then finds no partner for them
  assign capture_q = read_capture;
  assign write_bank = read_bank;

  // I half of a table write, shared by both chains
  logic staged_clk;

  clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (staging_write | rst),
    .test_enable(scan_en),
    .gated_clk  (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (rst)
      staged_q <= 17'd0;
    else
      staged_q <= mem_wdata[16:0];
  end

  // Read data
  logic rdata_clk;

  assign returned = read_data[64*chain_q +: 64];

  always_comb begin
    if (capture_q)
      returned_word = word_q ? returned[31:0] : returned[63:32];
    else
      returned_word = word_q ? {{15{returned[16]}}, returned[16:0]} : {{15{returned[33]}}, returned[33:17]};
  end

  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (((phase_q == WAIT_READ) & read_done[chain_q]) | rst),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst)
      mem_rdata <= 32'd0;
    else
      mem_rdata <= returned_word;
  end

  assign access_busy[0] = ((phase_q == WAIT_READ) & ~chain_q) | read_valid[0] | write_valid[0];
  assign access_busy[1] = ((phase_q == WAIT_READ) & chain_q) | read_valid[1] | write_valid[1];

endmodule
