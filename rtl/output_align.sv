// Envelope-to-I/Q offset and the partition's output registers, stages 45 to 48
//
// A positive offset delays the supply target by that many cycles and a negative one
// delays I/Q. The reference for the capture (slot marker and table position) leaves
// through registers beside out_i and out_q, so it always matches the pins.

module output_align (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  offset,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_valid,
  input  logic        in_slot,
  input  logic [15:0] in_position,
  input  logic [11:0] in_supply,
  input  logic        in_supply_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_valid,
  output logic        out_slot,
  output logic [15:0] out_position,
  output logic [11:0] env_supply,
  output logic        env_valid
);

  // Extra cycles on each side. The register cannot hold -4, but -4 is taken as -3 so
  // that no output can leave later than stage 48.
  logic [1:0] iq_extra;
  logic [1:0] supply_extra;

  always_ff @(posedge clk) begin
    iq_extra <= offset[2] ? ((offset == 3'b100) ? 2'd3 : 2'(-offset)) : 2'd0;
    supply_extra <= offset[2] ? 2'd0 : offset[1:0];
  end

  // Delay taps, index k is stage 44 + k
  logic [39:0] iq_data [1:3];
  logic [1:0]  iq_flags [1:3];
  logic [11:0] supply_data [1:3];
  logic        supply_flag [1:3];

  always_ff @(posedge clk) begin
    iq_data[1] <= {in_i, in_q, in_position};
    supply_data[1] <= in_supply;
    for (int k = 2; k <= 3; k++) begin
      iq_data[k] <= iq_data[k-1];
      supply_data[k] <= supply_data[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 3; k++) begin
        iq_flags[k] <= '0;
        supply_flag[k] <= 1'b0;
      end
    end else begin
      iq_flags[1] <= {in_slot, in_valid};
      supply_flag[1] <= in_supply_valid;
      for (int k = 2; k <= 3; k++) begin
        iq_flags[k] <= iq_flags[k-1];
        supply_flag[k] <= supply_flag[k-1];
      end
    end
  end

  // Output registers
  logic [39:0] iq_selected;
  logic [1:0]  flags_selected;

  logic [11:0] supply_selected;
  logic        supply_valid_selected;

  always_comb begin
    case (iq_extra)
      2'd0: begin
        iq_selected = {in_i, in_q, in_position};
        flags_selected = {in_slot, in_valid};
      end
      default: begin
        iq_selected = iq_data[iq_extra];
        flags_selected = iq_flags[iq_extra];
      end
    endcase
    case (supply_extra)
      2'd0: begin
        supply_selected = in_supply;
        supply_valid_selected = in_supply_valid;
      end
      default: begin
        supply_selected = supply_data[supply_extra];
        supply_valid_selected = supply_flag[supply_extra];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
      out_slot <= 1'b0;
      env_valid <= 1'b0;
    end else begin
      out_i <= flags_selected[0] ? iq_selected[39:28] : 12'd0;
      out_q <= flags_selected[0] ? iq_selected[27:16] : 12'd0;
      out_valid <= flags_selected[0];
      out_slot <= flags_selected[1];
      env_valid <= supply_valid_selected;
    end
  end

  always_ff @(posedge clk) begin
    out_position <= iq_selected[15:0];
    env_supply <= supply_selected;
  end

endmodule
