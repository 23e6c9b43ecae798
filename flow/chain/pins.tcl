# etdfe_chain pins, as placed in R0

source $::env(FLOW_DIR)/scripts/pin_groups.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

# Samples in at the west end of the inner edge
place_pin_row [ports_matching {in_*}] south M5 3.0 10

# Engine port on the inner edge, ending at the clock in the middle
set clock_x [expr {$width / 2}]
set memory [ports_matching {mem_*}]
set memory_start [expr {$clock_x - 1.0 - [pin_row_length [llength $memory] M5 5]}]
place_pin_row $memory south M5 $memory_start 5
place_pin_row {core_clk} south M5 $clock_x 1

# On the east edge the inputs start at the inner end, where the SRAM row
# leaves only the east channel for their first registers. The outputs sit at
# the outer end, beside their registers in the strip above the row.
set position 3.0
foreach patterns {{cfg_* rst_n test_mode scan_en scan_in* scan_out*} {obs_*}} {
  set position [place_pin_row [ports_matching $patterns] east M4 $position 6]
}
set outputs [concat [ports_matching {out_*}] [ports_matching {env_*}]]
set height [ord::dbu_to_microns [$die yMax]]
place_pin_row $outputs east M4 [expr {$height - 1.5 - [pin_row_length [llength $outputs] M4 5]}] 5
