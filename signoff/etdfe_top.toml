# etdfe_top: implementation side of the sign-off configuration
include = "signoff/etdfe_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/top/synth.v"
odb = "build/flow/top/final.odb"
gds = "build/flow/top/final.gds"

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

# The partition is judged by its RTL's ports until its routed views exist
[[macro]]
name = "etdfe_chain"
