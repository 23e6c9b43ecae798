# Tree fixes and SRAM clock pins after the tree is built, port budgets
# against the built tree, then the repair the flow skipped

set block [ord::get_db_block]

# Tree fixes
# A clock buffer is any buffer that drives a clock net, because besides its
# own clkbuf cells the builder adds delaybuf cells to balance the tree and
# wire cells on long nets (-repair_clock_nets). A wire cell at the top drove
# 11 leaves over 63 um of the east column.
proc is_clock_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A root is fed from the port
proc is_root {inst} {
  return [expr {[net_driver [[$inst findITerm A] getNet]] eq ""}]
}

# The builder puts a root of its own ahead of the register tree when the
# clock gates get a tree apart. It only adds delay, so its loads are moved to
# its input and it is removed.
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  puts "Extra root [$inst getName] removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Clock gates drive their own trees
# The builder gives each clock gate a tree of its own whose root buffer stands
# beside the gate, about 25 ps at SS for nothing once the gate is as strong
# as a tree buffer (CLOCK_GATE_CELL). That buffer's loads move to the gate's
# output and it is removed, where the gate then drives at most
# CLOCK_GATE_FANOUT loads.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set gate_roots 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} continue
  set input [[$inst findITerm A] getNet]
  set driver [net_driver $input]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [net_loads $input]] != 1} continue
  set output [[$inst findITerm Y] getNet]
  set loads [net_loads $output]
  if {[llength $loads] > $::env(CLOCK_GATE_FANOUT)} continue
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr gate_roots
}
puts "Clock gate tree roots removed: $gate_roots"

# Wide clock nets are split in two, with a buffer at the centre of each
# part, both fed from the driver's input. A leaf wider than CLOCK_LEAF_SPAN
# is split at its median along the longer side, because the builder leaves
# some leaves over 100 um wide. A branch is split where its loads leave a gap
# wider than that: a branch buffer legalized into an SRAM pin channel had
# leaves 30 um west and 100 um east of it, which came 100 ps late. A wide
# branch with more than CLOCK_BRANCH_FANOUT loads is split at its median as
# well: at the top one drove 11 leaves up the east column with a 142 ps edge
# at the far leaf. A root stays whole, because its copy would load the port
# with a long wire.
set span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_clock_buffer [$iterm getInst]]} {
        set leaf 0
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] > 1} {
      lappend nets [list $net $driver $loads $leaf]
    }
  }
  return $nets
}

proc centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set count [llength $loads]
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# Split in two where wider than the span, or give no answer
proc split_net {entry span} {
  lassign $entry net driver loads leaf
  if {[is_root [$driver getInst]]} {
    return 0
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {max($width, $height) <= $span} {
    return 0
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  if {$leaf} {
    set cut [expr {[llength $sorted] / 2}]
  } else {
    if {[llength $sorted] < 4} {
      return 0
    }
    set gap 0
    set cut 0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set cut $index
      }
    }
    if {$gap <= $span} {
      if {[llength $sorted] <= $::env(CLOCK_BRANCH_FANOUT)} {
        return 0
      }
      set cut [expr {[llength $sorted] / 2}]
    }
  }
  set first [lrange $sorted 0 [expr {$cut - 1}]]
  set second [lrange $sorted $cut end]

  set block [ord::get_db_block]
  set inst [$driver getInst]
  set master [$inst getMaster]
  set suffix split
  set count 1
  while {[$block findInst "[$inst getName]_$suffix"] ne "NULL" || [$block findNet "[$net getName]_$suffix"] ne "NULL"} {
    incr count
    set suffix split$count
  }
  set buffer [odb::dbInst_create $block $master "[$inst getName]_$suffix"]
  set branch [odb::dbNet_create $block "[$net getName]_$suffix"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  foreach load $second {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $branch
  }
  lassign [centre $first] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  lassign [centre $second] x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return 1
}

# Branches first, one at a time, because each split adds a load to the net
# above it. The leaves then split on their final parents.
set split_branches 0
set splitting 1
while {$splitting && $split_branches < 100} {
  set splitting 0
  foreach entry [clock_nets] {
    if {[lindex $entry 3]} continue
    if {[split_net $entry $span]} {
      incr split_branches
      set splitting 1
      break
    }
  }
}
set split_leaves 0
foreach entry [clock_nets] {
  if {[lindex $entry 3] && [split_net $entry $span]} {
    incr split_leaves
  }
}
puts "Clock nets wider than $::env(CLOCK_LEAF_SPAN) um split: $split_leaves leaves, $split_branches branches"

# SRAM clock pins. Pins closer than 15 um (the facing pair across a pin
# channel, or both clocks of the I/Q delay memory) share a buffer of their
# own, fed from the net that feeds the nearest register leaf. On a register
# leaf they had been about fifty registers' load, and set the worst clock slew.
# The buffer stands at its pins, so that the long wire is the one into its
# input: 30 um of wire into the 50 fF of two SRAM clock pins took 41 ps at SS
# from a buffer beside the leaf.
set pair_distance [ord::microns_to_dbu 15]
set groups {}
set remaining $::held_clock_pins
while {[llength $remaining]} {
  set remaining [lassign $remaining held]
  lassign $held inst_name pin net_name
  lassign [[[$block findInst $inst_name] findITerm $pin] getAvgXY] found x y
  set group [list $held]
  set rest {}
  foreach other $remaining {
    lassign $other other_inst other_pin other_net
    lassign [[[$block findInst $other_inst] findITerm $other_pin] getAvgXY] found ox oy
    if {[llength $group] < 2 && $other_net eq $net_name
        && abs($ox - $x) + abs($oy - $y) < $pair_distance} {
      lappend group $other
    } else {
      lappend rest $other
    }
  }
  set remaining $rest
  lappend groups $group
}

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

set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach group $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach held $group {
    lassign $held inst_name pin net_name
    lassign [[[$block findInst $inst_name] findITerm $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double([llength $group])}]
    set sum_y [expr {$sum_y + $y / double([llength $group])}]
  }

  # The nearest driver of a leaf that clocks registers
  set feed [$block findNet $net_name]
  set nearest inf
  foreach net [tree_nets $feed] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [is_register_clock $load]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $sum_x) + abs($dy - $sum_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }

  incr index
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($sum_x) - [$master getWidth] / 2}] [expr {int($sum_y) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set names {}
  foreach held $group {
    lassign $held inst_name pin
    [[$block findInst $inst_name] findITerm $pin] connect $net
    lappend names $inst_name/$pin
  }
  puts "[join $names {, }] on sram_clock_buffer_$index, fed from [$feed getName], [format %.1f [ord::dbu_to_microns [expr {int($nearest)}]]] um from its leaf"
}

# Scan chains in clock leaf order. Stitched by location before the tree,
# neighbours on a chain often sat on different leaves, and each such hop
# needed hold buffers for the skew between them. Within a chain the flops of
# one leaf now follow each other, in their order by location, and the leaves
# come in the order in which the chain first reached them.
# Scan inputs and buffers behind a net, through the buffers that placement
# put in
proc scan_loads {net} {
  set inputs {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend inputs $iterm
      } elseif {[string match BUF* $master]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $buffers]
}

set reordered 0
set stitch_buffers {}
for {set chain $::env(SCAN_FIRST)} {$chain < $::env(SCAN_FIRST) + $::env(SCAN_CHAINS)} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $start
  set members {}
  while 1 {
    lassign [scan_loads $net] inputs buffers
    if {$net ne $start} {
      lappend stitch_buffers {*}$buffers
    }
    if {[llength $inputs] > 1} {
      error "post_cts: scan chain $chain forks at [$net getName]"
    }
    if {[llength $inputs] == 0} break
    set next [[lindex $inputs 0] getInst]
    if {[lsearch -exact $members $next] >= 0} {
      error "post_cts: scan chain $chain loops at [$next getName]"
    }
    set first_input [lindex $inputs 0]
    if {[llength $members] == 0} {
      set start [$first_input getNet]
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $members] == 0} {
    error "post_cts: scan chain $chain has no flops"
  }
  set last_net $net

  # The last flop's leaf goes last, so that the chain still ends beside its
  # scan output. Ending on the last leaf reached, a chain of the partition
  # ran 300 um back to its pin and missed the output budget by 85 ps.
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set first_leaf [[[[lindex $members 0] findITerm CLK] getNet] getName]
  set last_leaf [[[[lindex $members end] findITerm CLK] getNet] getName]
  if {$last_leaf ne $first_leaf} {
    set ordered [concat {*}[dict values [dict remove $groups $last_leaf]] [dict get $groups $last_leaf]]
  } else {
    set ordered [concat {*}[dict values $groups]]
  }

  # A synchronizer's second stage stays followed by its third
  foreach {first second} $::env(SCAN_ADJACENT) {
    set leading ""
    set follower ""
    foreach inst $ordered {
      if {[string match $first [$inst getName]]} {
        set leading $inst
      } elseif {[string match $second [$inst getName]]} {
        set follower $inst
      }
    }
    if {$leading eq "" || $follower eq ""} continue
    set ordered [lsearch -all -inline -not -exact $ordered $follower]
    set ordered [linsert $ordered [expr {[lsearch -exact $ordered $leading] + 1}] $follower]
  }

  # Scan output, driven from the last flop's QN through the port's buffer
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  set out_input [$out_driver findITerm A]
  lassign [scan_loads $last_net] inputs buffers
  set ends [concat [list $last_net] [lmap buffer $buffers {[$buffer findITerm Y] getNet}]]
  if {[lsearch -exact $ends [$out_input getNet]] < 0} {
    error "post_cts: scan chain $chain does not end at scan_out\[$chain\]"
  }
  lappend stitch_buffers {*}$buffers

  # The first flop keeps the net that the scan input reached it on
  set previous $start
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_input disconnect
  $out_input connect $previous
  incr reordered
  puts "Scan chain $chain: [llength $ordered] flops on [dict size $groups] clock nets"
}

# Buffers that served only scan hops now drive nothing
set names [lsort -unique [lmap buffer $stitch_buffers {$buffer getName}]]
set removed 0
set removing 1
while {$removing} {
  set removing 0
  foreach name $names {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} continue
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $buffer
    incr removed
    set removing 1
  }
}
puts "Scan buffers left without loads removed: $removed"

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
