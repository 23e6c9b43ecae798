# FUYUE-ETDFE transmit chain partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 42000                  # twice the chain's planned 21,000

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% per rail; the top has 2.5%

[routing]
top_layer = "M7"               # signals on M1 to M7; M8 and M9 carry power

[timing]
max_delay_ns = 1.0

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# SRAM power at full rate, as the specification assumes
[power.macro_mw]
fakeram7_256x34 = 2.0
fakeram_256x64 = 3.0
fakeregfile_64x64 = 2.0
