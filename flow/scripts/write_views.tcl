# Timing view and abstract of the routed block at the one corner in CORNERS

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set ::env(WRITING_VIEWS) 1
set ::clock_tree_built 1

# The top's views are written in one sign-off mode each (HANDOFF_MODE), since
# the flow's exceptions would drop arcs from them. The partition's are written
# without a mode, so that its Liberty keeps the arcs of both modes, which the
# top's timing needs in each.
set view $::env(DESIGN_NAME)_$corner
if {[info exists ::env(HANDOFF_MODE)]} {
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
  set view $::env(DESIGN_NAME)_$::env(HANDOFF_MODE)_$corner
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model counts source latency in, so it is zeroed
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$view.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
