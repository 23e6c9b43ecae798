# etdfe_chain partition: implementation side of the sign-off configuration
include = ["signoff/etdfe_chain.limits.toml", "signoff/coverage_chain.toml"]
design = "designs/etdfe_chain.json"

[files]
synth = "build/flow/chain/synth.v"
odb = "build/flow/chain/final.odb"
gds = "build/flow/chain/final.gds"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and stitches the chains after global placement"

# The partition has no clock mux of its own: the top's mux takes test_mode.
# The port stays so that the partition's ports are those of the plan.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock mux that test_mode selects is in the top; the partition keeps the plan's port"

[[mode]]
name = "func"
sdc = ["flow/constraints/etdfe_chain.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/etdfe_chain.sdc"]

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Port budgets of the partition, given by the top's floorplan: what is left of
# the cycle outside the block for the top's port buffers, repeaters and wires.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "env_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
