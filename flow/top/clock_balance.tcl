# Top registers clocked together with the partitions' registers

# The trunk reaches the partitions' clock pins first, and their registers
# follow by the partition's own insertion delay, the mean of the min and max
# clock tree paths of its timing view. Delay buffers go in ahead of the top's
# tree until its registers' mean arrival at SS meets theirs, because the
# buses between the levels are single-cycle paths budgeted from that mean.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set view [open $::env(PARTITION_LIBERTY)]
set text [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> earliest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latest]} {
  error "clock_balance: no clock tree paths in $::env(PARTITION_LIBERTY)"
}
set partition_latency [expr {($earliest + $latest) / 2.0 * 1e-12}]

proc top_register_mean {} {
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $found core_clk] {
    set sum [expr {$sum + [dict get $corners slow]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The mean first, which also brings the arrival times up to date
set mean [top_register_mean]
set pin [lindex [[get_pins u_chain0/core_clk] vertices] 0]
set pin_arrival [dict get [::clock_arrival::at_vertex $pin rise] core_clk slow]
set target [expr {$pin_arrival + $partition_latency}]

# The root buffer at the port (clock_trunk.tcl) drives the tree and the trunk
set port_net [$block findNet clock_root_net]
if {$port_net eq "NULL"} {
  error "clock_balance: no clock_root_net from the trunk"
}
lassign [[$block findBTerm core_clk] getFirstPinLocation] found x y
set master [$db findMaster $::env(BALANCE_BUFFER)]
set added 0
while {$mean < $target - 5e-12 && $added < $::env(BALANCE_BUFFER_LIMIT)} {
  incr added
  set buffer [odb::dbInst_create $block $master clock_delay_$added]
  $buffer setLocation [expr {$x - 4000 - $added * 1000}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_delay_net_$added]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_trunk_1"} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
  set before $mean
  set mean [top_register_mean]

  # A buffer that overshoots by more than it closes is taken out again
  if {abs($mean - $target) > abs($before - $target)} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr added -1
    estimate_parasitics -placement
    set mean [top_register_mean]
    break
  }
}
puts [format "Clock balance: partition registers at %.0f ps, top registers at %.0f ps after %d delay buffers" \
  [expr {$target * 1e12}] [expr {$mean * 1e12}] $added]

# With a shallow partition tree the top's own registers can come last. Delay
# buffers then go in ahead of the trunk instead, until the partitions'
# registers meet the top's.
set trunk_input [[$block findInst clock_trunk_1] findITerm A]
lassign [[$block findInst clock_trunk_1] getLocation] trunk_x trunk_y
set trunk_added 0
while {$mean > $target + 5e-12 && $trunk_added < $::env(BALANCE_BUFFER_LIMIT)} {
  incr trunk_added
  set net [$trunk_input getNet]
  set buffer [odb::dbInst_create $block $master trunk_delay_$trunk_added]
  $buffer setLocation [expr {$trunk_x + 2000 + $trunk_added * 1000}] $trunk_y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block trunk_delay_net_$trunk_added]
  $out setSigType CLOCK
  $trunk_input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $trunk_input connect $out
  estimate_parasitics -placement
  set before $target
  set mean [top_register_mean]
  set pin_arrival [dict get [::clock_arrival::at_vertex $pin rise] core_clk slow]
  set target [expr {$pin_arrival + $partition_latency}]

  # A buffer that overshoots by more than it closes is taken out again
  if {abs($mean - $target) > abs($mean - $before)} {
    $trunk_input disconnect
    $trunk_input connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    incr trunk_added -1
    estimate_parasitics -placement
    set mean [top_register_mean]
    set pin_arrival [dict get [::clock_arrival::at_vertex $pin rise] core_clk slow]
    set target [expr {$pin_arrival + $partition_latency}]
    break
  }
}
if {$trunk_added > 0} {
  puts [format "Clock balance: partition registers at %.0f ps after %d delay buffers ahead of the trunk, top registers at %.0f ps" \
    [expr {$target * 1e12}] $trunk_added [expr {$mean * 1e12}]]
}

# The divider flop takes the clock where the top's own tree starts, after the
# delay buffers and ahead of the tree's levels, because the registers on
# axi_clk lie behind the divider, the clock mux and a tree of their own, about
# as deep as the top's tree
set divider {}
foreach inst [$block getInsts] {
  if {[string match $::env(DIVIDER_FLOP) [$inst getName]]} {
    lappend divider $inst
  }
}
if {[llength $divider] != 1} {
  error "clock_balance: [llength $divider] instances match $::env(DIVIDER_FLOP)"
}
set tree_start $port_net
if {$added > 0} {
  set tree_start [$block findNet clock_delay_net_$added]
}

# The divider's register sat on that net 100 um from its driver, where the
# edge reached 84 ps at TT against the 60 ps limit (signoff-8). A small
# buffer beside it takes the slow edge and gives the register a sharp one.
set clock_pin [[lindex $divider 0] findITerm CLK]
set divider_master [$db findMaster $::env(DIVIDER_CLOCK_BUFFER)]
set divider_buffer [odb::dbInst_create $block $divider_master divider_clock_buffer]
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
$clock_pin disconnect
$clock_pin connect $divider_net
[$divider_buffer findITerm A] connect $tree_start
[$divider_buffer findITerm Y] connect $divider_net
lassign [[lindex $divider 0] getLocation] divider_x divider_y
$divider_buffer setLocation [expr {$divider_x - [$divider_master getWidth]}] $divider_y
$divider_buffer setPlacementStatus PLACED
estimate_parasitics -placement
puts "Clock balance: [[lindex $divider 0] getName] clocked from [$tree_start getName] through its own buffer"

# Registers on axi_clk clocked together with the top's registers on core_clk
# The divider, the clock mux and the AXI tree together are shallower than the
# core tree behind its delay buffers, so the AXI registers led the core
# registers and every path between the two clocks needed hold delay. Delay
# buffers go in at the mux output until the AXI registers' mean arrival at SS
# meets the core registers'.
proc axi_register_mean {} {
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $found axi_clk]} {
    error "clock_balance: no register on axi_clk"
  }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $found axi_clk] {
    set sum [expr {$sum + [dict get $corners slow]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set mux_output [[$block findInst u_clock_mux/u_mux] findITerm Y]
set mux_net [$mux_output getNet]
lassign [[$mux_output getInst] getLocation] mux_x mux_y
set core_mean [top_register_mean]
set axi_mean [axi_register_mean]
set start_mean $axi_mean
set tree_added 0
while {$axi_mean < $core_mean - 5e-12 && $tree_added < $::env(BALANCE_BUFFER_LIMIT)} {
  incr tree_added
  set buffer [odb::dbInst_create $block $master axi_tree_delay_$tree_added]
  $buffer setLocation [expr {$mux_x + $tree_added * 1000}] $mux_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block axi_tree_delay_net_$tree_added]
  $net setSigType CLOCK
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
  set before [expr {abs($core_mean - $axi_mean)}]
  set core_mean [top_register_mean]
  set axi_mean [axi_register_mean]
  if {abs($core_mean - $axi_mean) > $before} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $mux_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr tree_added -1
    estimate_parasitics -placement
    set core_mean [top_register_mean]
    set axi_mean [axi_register_mean]
    break
  }
  set mux_net $net
}
puts [format "Clock balance: registers on axi_clk from %.0f to %.0f ps after %d delay buffers, core registers at %.0f ps" \
  [expr {$start_mean * 1e12}] [expr {$axi_mean * 1e12}] $tree_added [expr {$core_mean * 1e12}]]

# The forwarded AXI clock leaves the clock tree at one of its leaves, ahead of
# the clock gates and the registers behind them. The AXI ports' budgets count
# from the clock at this port, so delay buffers go in ahead of it until it
# arrives with the mean of the registers on axi_clk at SS. The inputs' hold
# then needs no delay for the tree's depth, and the outputs' setup loses none.

# At the output of the port's buffer, where axi_clk itself still arrives
proc axi_port_arrival {port_buffer} {
  set pin [get_pins [$port_buffer getName]/Y]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times axi_clk slow]} {
    error "clock_balance: axi_clk does not reach [$port_buffer getName]/Y ($times)"
  }
  return [dict get $times axi_clk slow]
}

# The port's own buffer from buffer_ports takes the delay ahead of its input,
# because the timer follows instance pins but not a port moved between nets
set axi_port [$block findBTerm s_axi_aclk]
set port_buffer ""
foreach iterm [[$axi_port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || [$port_buffer findITerm A] eq "NULL"} {
  error "clock_balance: s_axi_aclk is not driven by a buffer"
}
set port_input [$port_buffer findITerm A]
lassign [$port_buffer getLocation] buffer_x buffer_y
set axi_mean [axi_register_mean]
set axi_arrival [axi_port_arrival $port_buffer]
set start_arrival $axi_arrival
set axi_added 0
while {$axi_arrival < $axi_mean - 5e-12 && $axi_added < $::env(BALANCE_BUFFER_LIMIT)} {
  incr axi_added
  set net [$port_input getNet]
  set buffer [odb::dbInst_create $block $master axi_clock_delay_$axi_added]
  $buffer setLocation [expr {$buffer_x - $axi_added * 1000}] $buffer_y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block axi_clock_delay_net_$axi_added]
  $out setSigType CLOCK
  $port_input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $port_input connect $out
  estimate_parasitics -placement
  set before [expr {abs($axi_mean - $axi_arrival)}]
  set axi_mean [axi_register_mean]
  set axi_arrival [axi_port_arrival $port_buffer]
  if {abs($axi_mean - $axi_arrival) > $before} {
    $port_input disconnect
    $port_input connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    incr axi_added -1
    estimate_parasitics -placement
    set axi_mean [axi_register_mean]
    set axi_arrival [axi_port_arrival $port_buffer]
    break
  }
}
puts [format "Clock balance: s_axi_aclk port from %.0f to %.0f ps after %d delay buffers, registers on axi_clk at %.0f ps" \
  [expr {$start_arrival * 1e12}] [expr {$axi_arrival * 1e12}] $axi_added [expr {$axi_mean * 1e12}]]

# The clock mux's test input
# The tree builder takes the mux's test input for a sink of the core tree and
# delays it to the core tree's latest sinks: 21 delay buffers put the AXI
# registers' clock in shift mode at 855 ps, against about 240 ps at the core
# registers that feed them, and 440 scan and data endpoints missed hold by up
# to 500 ps (run signoff-3). The delay buffers go, and the input takes the
# core tree net near the mux that brings the AXI registers' shift clock
# nearest the core registers' mean.
set mux [$block findInst u_clock_mux/u_mux]
set test_input [$mux findITerm A1]
set removed 0
while 1 {
  set net [$test_input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match *delaybuf* [$driver getName]]} break
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
  set source [[$driver findITerm A] getNet]
  $test_input disconnect
  $test_input connect $source
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
estimate_parasitics -placement

proc core_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk slow] || [dict exists $times axi_clk]} {
    return ""
  }
  return [dict get $times core_clk slow]
}

# Delay from the mux's input to the AXI registers, as the functional clock
# sees it. The means come first, because they bring the arrival times up to
# date.
set axi_mean [axi_register_mean]
set core_mean [top_register_mean]
set functional_pin [get_pins u_clock_mux/u_mux/B1]
set functional_times [::clock_arrival::at_vertex [lindex [$functional_pin vertices] 0] rise]
if {![dict exists $functional_times axi_clk slow]} {
  error "clock_balance: axi_clk does not reach u_clock_mux/u_mux/B1 ($functional_times)"
}
set mux_to_registers [expr {$axi_mean - [dict get $functional_times axi_clk slow]}]
set wanted [expr {$core_mean - $mux_to_registers}]

# Buffered core tree nets within 100 um of the mux. Within 40 um there were
# only leaves, 119 ps later than wanted.
set reach [ord::microns_to_dbu 100]
set best ""
set best_error 1.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  if {abs($x - $mux_x) > $reach || abs($y - $mux_y) > $reach} continue
  set arrival [core_arrival $driver]
  if {$arrival eq ""} continue
  if {abs($arrival - $wanted) < $best_error} {
    set best $net
    set best_error [expr {abs($arrival - $wanted)}]
  }
}
if {$best eq ""} {
  error "clock_balance: no core tree net within 100 um of the clock mux"
}
$test_input disconnect
$test_input connect $best
estimate_parasitics -placement
puts [format "Clock balance: %d delay buffers taken off the clock mux's test input, now on %s, %.0f ps from the wanted %.0f ps" \
  $removed [$best getName] [expr {$best_error * 1e12}] [expr {$wanted * 1e12}]]
