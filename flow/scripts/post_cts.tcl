# SRAM clock pins on the register tree, port budgets against the built tree,
# then the repair the flow skipped

set block [ord::get_db_block]

# Nets of the tree below a net, through the tree's buffers
proc tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

# Each held pin joins the leaf net of its own clock whose driver is nearest
foreach held $::held_clock_pins {
  lassign $held inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best [$block findNet $net_name]
  set nearest inf
  foreach net [tree_nets $best] {
    set registers 0
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers == 0 || $driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  $iterm connect $best
  puts "$inst_name/$pin on [$best getName], [format %.1f [ord::dbu_to_microns $nearest]] um from its driver"
}

# Trunk to the partitions' clock pins, and the top's registers balanced
# against theirs
if {[llength $::trunk_pins]} {
  source $::env(CLOCK_TRUNK_TCL)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  source $::env(CLOCK_BALANCE_TCL)
}

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
