# etdfe_top pins

source $::env(FLOW_DIR)/scripts/pin_groups.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set column_x [expr {[ord::dbu_to_microns [$core xMin]] + $::env(PARTITION_WIDTH) + 1.0}]
set spine_bottom [expr {[ord::dbu_to_microns [$core yMin]] + $::env(PARTITION_HEIGHT) + 1.0}]
set spine_top [expr {[ord::dbu_to_microns [$core yMax]] - $::env(PARTITION_HEIGHT) - 1.0}]

# Samples in on the west, each chain's beside its partition
place_pin_row [ports_matching {ch1_in_*}] west M4 $spine_bottom 5
place_pin_row [ports_matching {ch0_in_*}] west M4 [expr {$spine_top - [pin_row_length 26 M4 5]}] 5

# Samples out on the east, chain 1's in the south half, with clock and reset between
set middle [expr {$die_height / 2}]
set out_length [pin_row_length 25 M4 6]
place_pin_row [ports_matching {ch1_out_*}] east M4 [expr {$middle - 4.0 - $out_length}] 6
place_pin_row {core_rst_n} east M4 [expr {$middle - 2.0}] 1
place_pin_row {core_clk} east M4 $middle 1
place_pin_row [ports_matching {ch0_out_*}] east M4 [expr {$middle + 4.0}] 6

# Supply targets on the north
set position [place_pin_row [ports_matching {ch0_env_*}] north M5 [expr {$column_x + 1.0}] 5]
place_pin_row [ports_matching {ch1_env_*}] north M5 [expr {$position + 1.0}] 5

# Observation, AXI and test on the south, on three layers to fit the column
set south [concat [ports_matching {ch1_obs_*}] [ports_matching {ch0_obs_*}] \
  [ports_matching {s_axi_*}] [ports_matching {test_mode scan_*}]]
set layers {M5 M7 M3}
set step 0.16
set position [expr {$column_x + 0.5}]
for {set i 0} {$i < [llength $south]} {incr i} {
  set layer [lindex $layers [expr {$i % 3}]]
  place_pin_row [list [lindex $south $i]] south $layer $position 1
  set position [expr {$position + $step}]
}
