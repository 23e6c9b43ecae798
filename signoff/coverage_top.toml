# etdfe_top: coverage exclusions

[[coverage.exclude]]
module = "output_align"
text = ["(offset == 3'b100) ? 2'd3"]
reason = "axi_regs saturates ALIGN_OFFSET to -3..+3, so cfg_offset never carries -4 from the top. The partition bench drives it."

[[coverage.exclude]]
module = "table_access"
text = ["write1 ? wr1_addr"]
reason = "the engine drives write lane 1 only when LANES = 2, and the top is built with LANES = 1. The partition bench drives the lane."

[[coverage.exclude]]
module = "table_read"
text = ["(e0 == 6'd63) ? e0"]
reason = "e0 = 63 needs a delayed envelope of 4032 or more, but the envelope is at most 2896 and the Farrow overshoot adds at most an eighth of a step, which gives 3258"

[[coverage.exclude]]
module = "farrow_channel"
text = ["(y31 > 19'sd4095) ? 12'd4095"]
reason = "the delayed envelope is at most 3258 (2896 with the Farrow overshoot of an eighth of a step), so its clamp at 4095 is never taken. The clamp at 0 on the same line is covered."
