# FUYUE-ETDFE top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 16000                  # twice the top level's own planned 8,000

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per rail; the partition has 0.5%

[routing]
top_layer = "M7"               # signals on M1 to M7; M8 and M9 carry power

[timing]
max_delay_ns = 1.0             # reset synchronizer inputs, one core cycle

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode
[[timing.port]]
name = "ch*_in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ch*_out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ch*_env_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ch*_obs_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every mode
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput: output samples per 1,000 cycles, lower of the two chains
[[goal]]
figure = "bench_sustained_samples_per_kcycle"
min = 1000

# Longest input-register-to-output latency seen in the sustained run, either chain or output
[[goal]]
figure = "bench_latency_max_cycles"
max = 48
