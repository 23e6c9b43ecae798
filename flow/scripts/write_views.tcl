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
# The shift view leaves scan_en free, so that it holds the arcs of shift and
# capture at the test clock. Held at 1, scan_en drives the clock gates' SE
# pins, and OpenSTA then passes no clock edge through them, which leaves the
# gated registers without arcs.
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model counts source latency in, so it is zeroed
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$view.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# Arcs that the model leaves out or gets wrong, measured by a script of the level
if {[env_var_exists_and_non_empty VIEWS_ARCS_TCL]} {
  source $::env(VIEWS_ARCS_TCL)
}
