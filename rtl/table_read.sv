// Four corner gains from the sample's table set, stages 33 to 38
//
// Stage 33 is the table index register, where the swap marker flips the datapath set
// and sets the gain enable. Stage 34 turns the cell corners into one address per bank,
// the macros are read at the stage 35 edge, stage 36 picks the sample's set, stage 37
// puts the banks in corner order and stage 38 substitutes unity while no set is valid.
// Near the top row the clamped corner s1 = s0 reads the same bank as s0, so the corner
// order is taken from each corner's own parities rather than assumed.

module table_read (
  input  logic         clk,
  input  logic         rst,
  input  logic [5:0]   supply_index,
  input  logic [9:0]   envelope_index,
  input  logic         in_valid,
  input  logic         in_slot,
  input  logic         in_marker,
  output logic [5:0]   index_supply,
  output logic [9:0]   index_envelope,
  output logic [31:0]  bank_addr,
  output logic         read_set,
  input  logic [135:0] set0_data,
  input  logic [135:0] set1_data,
  output logic [135:0] corners,
  output logic [1:0]   supply_fraction,
  output logic [3:0]   envelope_fraction,
  output logic         out_valid,
  output logic         out_slot,
  output logic         out_marker
);

  localparam logic [33:0] UNITY = {17'd32768, 17'd0};

  typedef struct packed {
    logic marker;
    logic slot;
    logic valid;
  } flags_t;

  // Stage 33: table index register and the datapath set
  flags_t     flags33;
  logic       table_set;
  logic       gain_enable;

  always_ff @(posedge clk) begin
    index_supply <= supply_index;
    index_envelope <= envelope_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags33 <= '0;
      table_set <= 1'b0;
      gain_enable <= 1'b0;
    end else begin
      flags33 <= {in_marker, in_slot, in_valid};
      if (in_marker) begin
        table_set <= ~table_set;
        gain_enable <= 1'b1;
      end
    end
  end

  // Stage 34: bank addresses and corner sources
  logic [3:0] s0;
  logic [3:0] s1;
  logic [5:0] e0;
  logic [5:0] e1;
  logic [7:0] next_addr [4];
  logic [1:0] next_source [4];

  assign s0 = index_supply[5:2];
  assign e0 = index_envelope[9:4];
  assign s1 = (s0 == 4'd15) ? s0 : s0 + 4'd1;
  assign e1 = (e0 == 6'd63) ? e0 : e0 + 6'd1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] row;
      logic [5:0] column;
      row = (s0[0] == b[1]) ? s0 : s1;
      column = (e0[0] == b[0]) ? e0 : e1;
      next_addr[b] = {row[3:1], column[5:1]};
    end
    next_source[0] = {s0[0], e0[0]};
    next_source[1] = {s0[0], e1[0]};
    next_source[2] = {s1[0], e0[0]};
    next_source[3] = {s1[0], e1[0]};
  end

  logic [1:0] source34 [4];
  logic [1:0] supply_fraction34;
  logic [3:0] envelope_fraction34;
  flags_t     flags34;
  logic       enable34;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[8*b +: 8] <= next_addr[b];
      source34[b] <= next_source[b];
    end
    supply_fraction34 <= index_supply[1:0];
    envelope_fraction34 <= index_envelope[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags34 <= '0;
      read_set <= 1'b0;
      enable34 <= 1'b0;
    end else begin
      flags34 <= flags33;
      read_set <= table_set;
      enable34 <= gain_enable;
    end
  end

  // Stage 35: macros read
  logic [1:0] source35 [4];
  logic [1:0] supply_fraction35;
  logic [3:0] envelope_fraction35;
  flags_t     flags35;
  logic       set35;
  logic       enable35;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      source35[b] <= source34[b];
    supply_fraction35 <= supply_fraction34;
    envelope_fraction35 <= envelope_fraction34;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags35 <= '0;
      set35 <= 1'b0;
      enable35 <= 1'b0;
    end else begin
      flags35 <= flags34;
      set35 <= read_set;
      enable35 <= enable34;
    end
  end

  // Stage 36: the sample's set
  logic [33:0] bank36 [4];
  logic [1:0]  source36 [4];
  logic [1:0]  supply_fraction36;
  logic [3:0]  envelope_fraction36;
  flags_t      flags36;
  logic        enable36;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      bank36[b] <= set35 ? set1_data[34*b +: 34] : set0_data[34*b +: 34];
    for (int b = 0; b < 4; b++)
      source36[b] <= source35[b];
    supply_fraction36 <= supply_fraction35;
    envelope_fraction36 <= envelope_fraction35;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags36 <= '0;
      enable36 <= 1'b0;
    end else begin
      flags36 <= flags35;
      enable36 <= enable35;
    end
  end

  // Stage 37: corner order
  logic [33:0] corner37 [4];
  logic [1:0]  supply_fraction37;
  logic [3:0]  envelope_fraction37;
  flags_t      flags37;
  logic        enable37;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      corner37[c] <= bank36[source36[c]];
    supply_fraction37 <= supply_fraction36;
    envelope_fraction37 <= envelope_fraction36;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags37 <= '0;
      enable37 <= 1'b0;
    end else begin
      flags37 <= flags36;
      enable37 <= enable36;
    end
  end

  // Stage 38: interpolator input
  flags_t flags38;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      corners[34*c +: 34] <= enable37 ? corner37[c] : UNITY;
    supply_fraction <= supply_fraction37;
    envelope_fraction <= envelope_fraction37;
  end

  always_ff @(posedge clk) begin
    if (rst)
      flags38 <= '0;
    else
      flags38 <= flags37;
  end

  assign out_valid = flags38.valid;
  assign out_slot = flags38.slot;
  assign out_marker = flags38.marker;

  // Index register to interpolator input must stay at five cycles. The check
  // starts with the first reset, because a simulation from a random start
  // runs a few cycles before the top's reset reaches this block.
  logic [4:0] valid_history;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_history <= '0;
      reset_seen <= 1'b1;
    end else begin
      valid_history <= {valid_history[3:0], flags33.valid};
      assert (!reset_seen || flags38.valid == valid_history[4])
        else $error("table_read: valid at stage 38 differs from stage 33 five cycles earlier");
    end
  end

endmodule
