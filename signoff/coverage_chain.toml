# etdfe_chain: partition bench and coverage exclusions

# The top's bench cannot reach write lane 1 (LANES = 1) or hold an offset of -4
# through a reset, so a bench of the partition alone drives those ports
[[extra_bench]]
top = "etdfe_chain_tb"
files = ["tb/etdfe_chain_tb.sv"]
plusargs = ["+test=partition"]

[[coverage.exclude]]
module = "table_read"
text = ["(e0 == 6'd63) ? e0"]
reason = "e0 = 63 needs a delayed envelope of 4032 or more, but the envelope is at most 2896 and the Farrow overshoot adds at most an eighth of a step, which gives 3258"

[[coverage.exclude]]
module = "farrow_channel"
text = ["(y31 > 19'sd4095) ? 12'd4095"]
reason = "the delayed envelope is at most 3258 (2896 with the Farrow overshoot of an eighth of a step), so its clamp at 4095 is never taken. The clamp at 0 on the same line is covered."
