# etdfe_top: implementation side of the sign-off configuration
include = ["signoff/etdfe_top.limits.toml", "signoff/etdfe_top.power.toml", "signoff/coverage_top.toml"]
design = "design.json"

# The top is about 3.5 times the partition's size when flat, so every tool gets
# three times its usual time-out
patience = 3

[files]
synth = "build/flow/top/synth.v"
odb = "build/flow/top/repaired.odb"
gds = "build/flow/top/repaired.gds"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop but the divider and the synchronizers' first stages by its scan twin and stitches the chains after global placement"

# Addresses are byte addresses of 32-bit words, and bits 1:0 are ignored
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register file decodes word addresses; the interface specification ignores address bits 1:0"

# Resets, asserted at any time and released on core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin clears the synchronizer's first stage at once, and its release passes two more stages on core_clk"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_reset.u_axi_sync.first_stage"]
modes = ["func"]
reason = "the AXI reset pin clears the synchronizer's first stage at once, and its release passes two more stages on core_clk"

[[mode]]
name = "func"
sdc = ["flow/constraints/etdfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/etdfe_top.sdc"]

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The partition, hardened once and placed twice, with its routed views
[[macro]]
name = "etdfe_chain"
lef = "build/flow/chain/views/etdfe_chain.lef"
gds = "build/flow/chain/views/etdfe_chain.gds"
lib = { slow = "build/flow/chain/views/etdfe_chain_slow.lib", typical = "build/flow/chain/views/etdfe_chain_typical.lib", fast = "build/flow/chain/views/etdfe_chain_fast.lib" }
