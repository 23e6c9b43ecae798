`timescale 1ns / 1ps

// Stimulus, observation loop and output checks for one chain of etdfe_top

module etdfe_tb_chain
  import etdfe_tb_pkg::*;
#(
  parameter int CHAIN = 0
) (
  input  logic        core_clk,
  output logic [11:0] in_i,
  output logic [11:0] in_q,
  output logic        in_valid,
  output logic        in_slot,
  output logic [11:0] obs_i,
  output logic [11:0] obs_q,
  output logic        obs_valid,
  input  logic [11:0] out_i,
  input  logic [11:0] out_q,
  input  logic        out_valid,
  input  logic [11:0] env_supply,
  input  logic        env_valid
);

  typedef struct packed {
    longint unsigned edge_number;
    logic [11:0]     i;
    logic [11:0]     q;
    logic [3:0]      epoch;
    logic            check;
  } sample_t;

  // Stimulus settings, set by the test program
  int mode = HOLD;
  int valid_percent = 100;
  int amplitude = 2047;
  int slot_period = 0;
  bit slot_request = 0;
  int slot_burst = 0;
  int burst_left = 0;
  logic [11:0] constant_i = 0;
  logic [11:0] constant_q = 0;
  bit loopback = 0;
  int loop_cycles = 0;

  // Expected gain of each table epoch; the epoch steps at the committing sample
  int epoch = 0;
  bit swap_armed = 0;
  longint unsigned slot_edge = 0;
  logic [16:0] epoch_gain_i[16];
  logic [16:0] epoch_gain_q[16];
  bit value_check = 0;
  bit check_after_commit = 1;

  // Output checks
  bit accept_inputs = 0;
  bit check_outputs = 0;
  int expected_out_latency = -1;
  int expected_env_latency = -1;
  sample_t out_queue[$];
  sample_t env_queue[$];
  int max_latency = 0;
  int min_latency = 1000;
  int unsigned outputs_seen = 0;
  int unsigned values_checked = 0;
  int unsigned latency_errors = 0;
  longint unsigned first_output_cycle = 0;
  longint unsigned last_output_cycle = 0;
  int unsigned window_outputs = 0;
  longint unsigned busy_cycles = 0;
  int unsigned busy_outputs = 0;
  int unsigned valid_inputs_driven = 0;

  logic [24:0] loop_line[16];

  initial begin
    in_i = 0;
    in_q = 0;
    in_valid = 0;
    in_slot = 0;
    obs_i = 0;
    obs_q = 0;
    obs_valid = 0;
    for (int k = 0; k < 16; k++) begin
      epoch_gain_i[k] = 17'd32768;
      epoch_gain_q[k] = 17'd0;
      loop_line[k] = 0;
    end
  end

  function automatic logic [11:0] random_sample();
    int value;
    value = $urandom_range(2 * amplitude) - amplitude;
    return 12'(value);
  endfunction

  // Case player
  task automatic drive(input logic [27:0] word);
    in_valid = word[25];
    in_slot = word[24];
    in_i = word[23:12];
    in_q = word[11:0];
  endtask

  task automatic drive_observation(input logic [27:0] word);
    obs_valid = word[25];
    obs_i = word[23:12];
    obs_q = word[11:0];
  endtask

  task automatic flush();
    out_queue.delete();
    env_queue.delete();
  endtask

  // Valid outputs per 1000 cycles over the bursts; a gap of over 64 cycles ends a burst
  function automatic int busy_figure();
    longint unsigned cycles;
    int unsigned outputs;
    cycles = busy_cycles;
    outputs = busy_outputs;
    if (window_outputs > 0) begin
      cycles += last_output_cycle - first_output_cycle + 1;
      outputs += window_outputs;
    end
    if (cycles == 0)
      return 0;
    return int'((longint'(outputs) * 1000) / longint'(cycles));
  endfunction

  // Traffic generator and observation loop
  always @(negedge core_clk) begin
    if (mode == TRAFFIC || mode == CONSTANT) begin
      logic valid;
      logic slot;
      valid = (mode == CONSTANT) || ($urandom_range(99) < valid_percent);
      slot = 0;
      if (valid) begin
        valid_inputs_driven++;
        if (slot_request) begin
          slot = 1;
          slot_request = 0;
          slot_edge = cycle_now + 1;
          burst_left = slot_burst;
          if (swap_armed) begin
            swap_armed = 0;
            epoch++;
            if (!check_after_commit)
              value_check = 0;
          end
        end else if (burst_left > 0) begin
          // Markers right behind a commit must not commit again
          slot = 1;
          burst_left--;
        end else if (slot_period > 0) begin
          slot = (valid_inputs_driven % slot_period) == 0;
        end
      end
      // Idle cycles carry random I, Q and slot markers, which the chain must ignore
      in_valid = valid;
      in_slot = valid ? slot : 1'($urandom_range(1));
      in_i = (mode == CONSTANT) ? constant_i : random_sample();
      in_q = (mode == CONSTANT) ? constant_q : random_sample();
    end

    for (int k = 15; k > 0; k--)
      loop_line[k] = loop_line[k - 1];
    loop_line[0] = {out_valid, out_i, out_q};
    if (loopback) begin
      obs_valid = loop_line[loop_cycles][24];
      obs_i = loop_line[loop_cycles][23:12];
      obs_q = loop_line[loop_cycles][11:0];
    end
  end

  // Samples taken at stage 0; the edge number is one past the count of edges so far
  always @(posedge core_clk) begin
    if (accept_inputs && in_valid) begin
      sample_t sample;
      sample.edge_number = cycle_now + 1;
      sample.i = in_i;
      sample.q = in_q;
      sample.epoch = 4'(epoch);
      sample.check = value_check;
      out_queue.push_back(sample);
      env_queue.push_back(sample);
    end
  end

  // Outputs after each edge
  always @(negedge core_clk) begin
    if (check_outputs) begin
      if (out_valid !== 1'b1 && (out_i !== 12'd0 || out_q !== 12'd0)) begin
        fail($sformatf("chain %0d out_i/out_q %0d/%0d while out_valid is %b", CHAIN, $signed(out_i),
                       $signed(out_q), out_valid));
      end

      if (out_valid === 1'b1) begin
        if (out_queue.size() == 0) begin
          latency_errors++;
          fail($sformatf("chain %0d out_valid with no valid input waiting", CHAIN));
        end else begin
          sample_t sample;
          int latency;
          sample = out_queue.pop_front();
          latency = int'(cycle_now - sample.edge_number);
          outputs_seen++;
          note_latency(latency, expected_out_latency, "out");
          if (window_outputs > 0 && cycle_now - last_output_cycle > 64) begin
            busy_cycles += last_output_cycle - first_output_cycle + 1;
            busy_outputs += window_outputs;
            window_outputs = 0;
          end
          if (window_outputs == 0)
            first_output_cycle = cycle_now;
          last_output_cycle = cycle_now;
          window_outputs++;
          if (sample.check) begin
            logic [23:0] expected;
            expected = apply_gain(sample.i, sample.q, epoch_gain_i[sample.epoch], epoch_gain_q[sample.epoch]);
            values_checked++;
            check_count++;
            if ({out_i, out_q} !== expected) begin
                    fail($sformatf("chain %0d sample from edge %0d (in %0d, %0d, table epoch %0d): out %0d, %0d, expected %0d, %0d",
                             CHAIN, sample.edge_number, $signed(sample.i), $signed(sample.q), sample.epoch,
                             $signed(out_i), $signed(out_q), $signed(expected[23:12]), $signed(expected[11:0])));
            end
          end
        end
      end

      if (env_valid === 1'b1) begin
        if (env_queue.size() == 0) begin
          latency_errors++;
          fail($sformatf("chain %0d env_valid with no valid input waiting", CHAIN));
        end else begin
          sample_t sample;
          sample = env_queue.pop_front();
          note_latency(int'(cycle_now - sample.edge_number), expected_env_latency, "env");
        end
      end

      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail($sformatf("chain %0d out_valid unknown", CHAIN));
      if (env_valid !== 1'b0 && env_valid !== 1'b1)
        fail($sformatf("chain %0d env_valid unknown", CHAIN));
    end
  end

  function automatic void note_latency(int latency, int expected, string output_name);
    if (latency > max_latency)
      max_latency = latency;
    if (latency < min_latency)
      min_latency = latency;
    check_count++;
    if (latency > LATENCY_LIMIT || (expected >= 0 && latency != expected)) begin
      latency_errors++;
      if (latency_errors <= 5)
        fail($sformatf("chain %0d %s latency %0d cycles, expected %0d (limit %0d)", CHAIN, output_name, latency,
                       expected, LATENCY_LIMIT));
    end
  endfunction

endmodule
