# Clock tree changes on the routed top, ahead of the repair rounds

# The repair stage sources this in its first round, with the extracted
# parasitics of the routed database loaded at SS. Nets changed here get
# placement estimates until the stage routes them again.
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "clock_eco: the constraints did not load the clock arrival procedures"
}
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm core_clk] getNet]
set changed_clock_nets {}
set estimated_clock_nets {}

proc estimate_clock_nets {} {
  foreach name [lsort -unique $::changed_clock_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  lappend ::estimated_clock_nets {*}$::changed_clock_nets
  set ::changed_clock_nets {}
  sta::delays_invalid
}

proc move_load {iterm net} {
  lappend ::changed_clock_nets [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}

proc sta_name {name} {
  string map {\\[ [ \\] ]} $name
}

# Arrival of core_clk at an instance pin, the mean of early and late
proc core_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk] || [dict exists $times axi_clk]} {
    return ""
  }
  return [lindex [dict values [dict get $times core_clk]] 0]
}

# Register clock pins of the top on core_clk, name to arrival
proc top_registers {} {
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  set arrivals {}
  dict for {pin corners} [dict get $found core_clk] {
    dict set arrivals [get_full_name $pin] [lindex [dict values $corners] 0]
  }
  return $arrivals
}

proc summary {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

proc report_registers {label} {
  set arrivals [top_registers]
  lassign [summary $arrivals] low mean high
  set over 0
  foreach value [dict values $arrivals] {
    if {$value > $::clock_cap} {
      incr over
    }
  }
  set pin [get_pins u_chain0/core_clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  puts [format "Clock ECO, %s: top registers on core_clk %.1f to %.1f ps, mean %.1f ps, %d over %.0f ps, partition pin %.1f ps" \
    $label [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}] $over \
    [expr {$::clock_cap * 1e12}] [expr {[lindex [dict values [dict get $times core_clk]] 0] * 1e12}]]
}

# Sign-off measures insertion with 5% OCV and its own extraction, which put
# the latest register 7% after this session's arrival (signoff-8 against
# the routed database of layout-11). CLOCK_ECO_CAP is the session's figure.
set clock_cap [expr {$::env(CLOCK_ECO_CAP) * 1e-12}]
report_registers "before"

# Tree below the port: each buffer and clock gate with its input net, the
# registers below it, and whether a clock gate lies between it and the port
proc clock_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name]} {
    return [$inst findITerm Y]
  }
  if {[string match ICG* $name]} {
    return [$inst findITerm GCLK]
  }
  return ""
}

proc walk_tree {net gated} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]]} continue
    set output [clock_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set below [walk_tree [$output getNet] [expr {$gated || [string match ICG* [[$inst getMaster] getName]]}]]
      dict set ::tree_nodes [$inst getName] [list $net $below $gated]
      lappend registers {*}$below
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
      lappend registers [sta_name [$inst getName]]/CLK
      dict set ::tree_leaves [$inst getName] 1
    }
  }
  return $registers
}

proc build_tree {} {
  set ::tree_nodes {}
  set ::tree_leaves {}
  walk_tree $::port_net 0
}

proc node_times {below arrivals} {
  set times {}
  foreach pin $below {
    if {[dict exists $arrivals $pin]} {
      lappend times [dict get $arrivals $pin]
    }
  }
  return $times
}

# Delay buffers on late paths
# The builder balanced the clock gates' trees against the partitions' pins
# with chains of delay buffers, and repair after routing lengthened some of
# these paths. A delay buffer is taken out, its loads going to its input's
# net, where every register behind it is later than CLOCK_ECO_CAP and none
# would come earlier than CLOCK_ECO_FLOOR ps before the top's mean.
set floor [expr {$::env(CLOCK_ECO_FLOOR) * 1e-12}]
set removed 0
while {$removed < 100} {
  set arrivals [top_registers]
  lassign [summary $arrivals] low mean high
  build_tree
  set best ""
  set best_high 0
  dict for {name node} $::tree_nodes {
    if {![string match *delaybuf* $name]} continue
    lassign $node input below gated
    set times [node_times $below $arrivals]
    if {[llength $times] == 0} continue
    set inst [$block findInst $name]
    set delay [expr {[core_arrival [$inst findITerm Y]] - [core_arrival [$inst findITerm A]]}]
    set node_low [tcl::mathfunc::min {*}$times]
    set node_high [tcl::mathfunc::max {*}$times]
    if {$node_low - $delay < $::clock_cap && $node_high > $::clock_cap &&
        $node_low - $delay > $mean - $floor && $node_high > $best_high} {
      set best $inst
      set best_high $node_high
    }
  }
  if {$best eq ""} break
  set input [[$best findITerm A] getNet]
  set output [[$best findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $best} {
      move_load $iterm $input
    }
  }
  puts [format "Clock ECO: %s taken out, its latest register at %.1f ps" [$best getName] [expr {$best_high * 1e12}]]
  odb::dbInst_destroy $best
  odb::dbNet_destroy $output
  incr removed
  estimate_clock_nets
}
report_registers "$removed delay buffers taken out"

# Late leaves and clock gates onto earlier branches nearby
# The builder's tree zig-zags from the port to the middle of the spine and
# back, and some western leaves hang off 150 um wires from buffers in the
# east column. A leaf buffer or clock gate whose registers come after
# CLOCK_ECO_CAP moves to the load pin of an ungated branch within
# CLOCK_ECO_REACH whose arrival brings its registers nearest the top's mean,
# counting the new wire at CLOCK_ECO_WIRE_DELAY per um. A branch takes one
# such load at most, since its arrival was read without it.
set reach [ord::microns_to_dbu $::env(CLOCK_ECO_REACH)]
set wire_delay [expr {$::env(CLOCK_ECO_WIRE_DELAY) * 1e-12 / [ord::microns_to_dbu 1]}]
set arrivals [top_registers]
lassign [summary $arrivals] low mean high
build_tree

set taps {}
dict for {name node} $::tree_nodes {
  lassign $node input below gated
  set inst [$block findInst $name]
  if {$gated || ![string match BUF* [[$inst getMaster] getName]] || $name eq "clock_root"} continue
  set output [[clock_output $inst] getNet]
  set loads [expr {[llength [$output getITerms]] - 1}]
  if {$loads > $::env(CLOCK_BRANCH_FANOUT)} continue
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set arrival [core_arrival $iterm]
    if {$arrival eq ""} continue
    lassign [$iterm getAvgXY] found x y
    lappend taps [list $output $x $y $arrival]
  }
}

set moves {}
set taken {}
dict for {name node} $::tree_nodes {
  lassign $node input below gated
  if {$gated} continue
  set inst [$block findInst $name]
  set kind [[$inst getMaster] getName]
  set own [[clock_output $inst] getNet]
  set leaf [string match ICG* $kind]
  foreach iterm [$own getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $::tree_leaves [[$iterm getInst] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} continue
  set times [node_times $below $arrivals]
  if {[llength $times] == 0} continue
  set node_high [tcl::mathfunc::max {*}$times]
  set node_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$node_high <= $::clock_cap} continue

  set pin [expr {[string match ICG* $kind] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  set now [core_arrival $pin]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_error [expr {abs($node_mean - $mean)}]
  foreach tap $taps {
    lassign $tap net x y arrival
    if {$net eq $input || $net eq $own || [dict exists $taken [$net getName]]} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance > $reach} continue
    set shift [expr {$arrival + $distance * $wire_delay - $now}]
    if {$node_high + $shift > $::clock_cap || $node_mean + $shift < $mean - $floor} continue
    set error [expr {abs($node_mean + $shift - $mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_shift $shift
    }
  }
  if {$best eq ""} continue
  dict set taken [$best getName] 1
  lappend moves [list $pin $best $name $node_high $best_shift]
}
foreach move $moves {
  lassign $move pin net name node_high shift
  set from [[$pin getNet] getName]
  move_load $pin $net
  puts [format "Clock ECO: %s from %s to %s, its latest register at %.1f ps, %.1f ps expected" \
    $name $from [$net getName] [expr {$node_high * 1e12}] [expr {$shift * 1e12}]]
}

# Wide leaves split
# Two leaves gave register clock pins up to 62.2 ps at TT against 60
# (signoff-9): the register file's events_clear leaf on axi_clk, 16
# registers over 48 um, and a 40-register leaf in the engine. Slew at SS
# runs about 3% above TT on these wire-bound leaves, so a leaf whose worst
# register clock pin is over 52 ps here is split at its median along its
# longer side. The second half goes to a twin of its buffer fed from the
# same net, and each buffer stands at the centre of its half.
set slew_limit 52.0
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential] ||
        [string match ICG* [[$inst getMaster] getName]]} {
      return -1
    }
    set pin [get_pins [sta_name [$inst getName]]/CLK]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 5} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set slew [leaf_slew $net]
  if {$slew > $slew_limit} {
    lappend wide [list $net $driver $slew]
  }
}

foreach entry $wide {
  lassign $entry net driver slew
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set cut [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]

  set master [$driver getMaster]
  set suffix slew
  set count 1
  while {[$block findInst "[$driver getName]_$suffix"] ne "NULL" || [$block findNet "[$net getName]_$suffix"] ne "NULL"} {
    incr count
    set suffix slew$count
  }
  set twin [odb::dbInst_create $block $master "[$driver getName]_$suffix"]
  set twin_net [odb::dbNet_create $block "[$net getName]_$suffix"]
  $twin_net setSigType CLOCK
  set input [[$driver findITerm A] getNet]
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  lappend changed_clock_nets [$input getName]
  foreach load [lindex $halves 1] {
    move_load [lindex $load 0] $twin_net
  }
  foreach inst [list $driver $twin] half $halves {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $half {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set x [expr {int($sum_x / [llength $half] - [$master getWidth] / 2)}]
    set y [expr {int($sum_y / [llength $half] - [$master getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "Clock ECO: %s split, its worst register clock slew %.1f ps, %d and %d loads" \
    [$net getName] $slew [llength [lindex $halves 0]] [llength [lindex $halves 1]]]
}
estimate_clock_nets
report_registers "[llength $wide] wide leaves split"

# Buffers that drove only the moved loads now drive nothing, and the router
# stops on a driver without guides (DRT-0222), so they go, up the tree
set idle 0
set searching 1
while {$searching} {
  set searching 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
    lappend changed_clock_nets [[[$inst findITerm A] getNet] getName]
    puts "Clock ECO: [$inst getName] drives nothing now and is taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr idle
    set searching 1
  }
}
estimate_clock_nets
report_registers "[llength $moves] leaves and gates moved, $idle buffers without loads taken out"

# The resizer will not start while edits made outside it wait for their
# estimates (EST-0104). A full estimate clears them, the extracted
# parasitics are read again, and the changed nets get their estimates back.
estimate_parasitics -placement
read_parasitics $::spef
set changed_clock_nets $estimated_clock_nets
estimate_clock_nets
report_registers "extracted parasitics read again"
