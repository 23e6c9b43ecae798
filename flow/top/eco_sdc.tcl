# Hold cuts of the flow lifted with one corner loaded
# The flow's constraints cut hold at the AXI ports and from core_clk into
# axi_clk, because a session of several corners gives axi_clk the slow
# corner's latency at the fast one too. With one corner these paths are
# timed as sign-off times them.
if {[llength [sta::scenes]] == 1 && !$::signoff && !$::shift} {
  unset_path_exceptions -hold -from $::axi_in
  unset_path_exceptions -hold -to $::axi_out
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
}
