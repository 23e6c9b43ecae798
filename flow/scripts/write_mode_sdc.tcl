# Constraints of the routed level in one mode, with the port budgets' reference
# registers resolved, for the hand-off

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(LEVEL_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
