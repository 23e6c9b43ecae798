// Bilinear interpolation of the corner gains, I and Q alike, stages 39 to 41
//
// Both lerps use their weighted forms, a = ((16 - fe) g0 + fe g1) >>> 4 along the
// envelope and g = ((4 - fs) a0 + fs a1) >>> 2 along the supply, which equal the
// difference forms of the specification because the first term is a multiple of the
// divisor. Stage 39 forms the envelope rows in carry-save form, stage 40 resolves them
// and forms the supply rows, stage 41 resolves the gain.

module bilinear_interp (
  input  logic         clk,
  input  logic         rst,
  input  logic [135:0] corners,
  input  logic [1:0]   supply_fraction,
  input  logic [3:0]   envelope_fraction,
  input  logic         in_valid,
  input  logic         in_slot,
  output logic [16:0]  gain_i,
  output logic [16:0]  gain_q,
  output logic         out_valid,
  output logic         out_slot
);

  localparam int A = 23;
  localparam int G = 21;

  logic [1:0] flags [39:41];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 39; s <= 41; s++)
        flags[s] <= '0;
    end else begin
      flags[39] <= {in_slot, in_valid};
      flags[40] <= flags[39];
      flags[41] <= flags[40];
    end
  end

  assign out_valid = flags[41][0];
  assign out_slot = flags[41][1];

  // Weights
  logic [4:0] envelope_weight;
  logic [1:0] supply_fraction39;
  logic [2:0] supply_weight39;

  assign envelope_weight = 5'd16 - 5'(envelope_fraction);

  always_ff @(posedge clk) begin
    supply_fraction39 <= supply_fraction;
    supply_weight39 <= 3'd4 - 3'(supply_fraction);
  end

  // Corner c = 2 x + y holds {gain I, gain Q}, and part 0 is I
  for (genvar p = 0; p < 2; p++) begin : g_part
    for (genvar x = 0; x < 2; x++) begin : g_row
      logic [A-1:0]      near;
      logic [A-1:0]      far;
      logic [8:0][A-1:0] rows;
      logic [A-1:0]      sum;
      logic [A-1:0]      carry;
      logic [A-1:0]      sum39;
      logic [A-1:0]      carry39;
      logic [A-1:0]      total;
      logic [16:0]       along;

      // Stage 39: (16 - fe) g(x, e0) + fe g(x, e1)
      assign near = A'($signed(corners[34*(2*x) + 17*(1-p) +: 17]));
      assign far = A'($signed(corners[34*(2*x+1) + 17*(1-p) +: 17]));
      for (genvar k = 0; k < 5; k++) begin : g_near
        assign rows[k] = envelope_weight[k] ? near << k : '0;
      end
      for (genvar k = 0; k < 4; k++) begin : g_far
        assign rows[5+k] = envelope_fraction[k] ? far << k : '0;
      end

      carry_save_tree #(.ROWS(9), .WIDTH(A)) u_rows (
        .rows (rows),
        .sum  (sum),
        .carry(carry)
      );

      always_ff @(posedge clk) begin
        sum39 <= sum;
        carry39 <= carry;
      end

      // Stage 40: resolved lerp along the envelope
      assign total = sum39 + carry39;
      assign along = total[4 +: 17];
    end

    // Stage 40: (4 - fs) a0 + fs a1
    logic [G-1:0] first;
    logic [G-1:0] second;
    logic [G-1:0] sum;
    logic [G-1:0] carry;
    logic [G-1:0] sum40;
    logic [G-1:0] carry40;
    logic [G-1:0] total;
    logic [16:0]  gain;

    assign first = G'($signed(g_row[0].along));
    assign second = G'($signed(g_row[1].along));

    carry_save_tree #(.ROWS(5), .WIDTH(G)) u_rows (
      .rows({supply_weight39[2] ? first << 2 : G'(0),
             supply_weight39[1] ? first << 1 : G'(0),
             supply_weight39[0] ? first : G'(0),
             supply_fraction39[1] ? second << 1 : G'(0),
             supply_fraction39[0] ? second : G'(0)}),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      sum40 <= sum;
      carry40 <= carry;
    end

    // Stage 41: resolved gain
    assign total = sum40 + carry40;

    always_ff @(posedge clk)
      gain <= total[2 +: 17];
  end

  assign gain_i = g_part[0].gain;
  assign gain_q = g_part[1].gain;

endmodule
