# Late clock branches of the routed top taken in, then the slew repair

# The repair stage sources this in its first round, at SS with the extracted
# parasitics of the routed database. Flat sign-off reads clock arrivals about
# 8% later than this session, so CLOCK_PULL_CAP stands for the insertion
# limit divided by that.
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "clock_pull: the constraints did not load the clock arrival procedures"
}
set block [ord::get_db_block]
set pull_cap [expr {$::env(CLOCK_PULL_CAP) * 1e-12}]
set pull_floor [expr {$::env(CLOCK_PULL_FLOOR) * 1e-12}]
set span_cap $::env(CLOCK_PULL_SPAN)
set pull_nets {}

proc pull_sta_name {name} {
  string map {\\[ [ \\] ]} $name
}

# Arrival of core_clk at a pin of the database
proc pull_arrival {iterm} {
  set pin [get_pins [pull_sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    error "clock_pull: no core_clk arrival at [get_full_name $pin]"
  }
  return [lindex [dict values [dict get $times core_clk]] 0]
}

# Register clock pins of the top on core_clk, STA name to arrival
proc pull_registers {} {
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  set arrivals {}
  dict for {pin corners} [dict get $found core_clk] {
    dict set arrivals [get_full_name $pin] [lindex [dict values $corners] 0]
  }
  return $arrivals
}

proc pull_report {label} {
  set values [dict values [pull_registers]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set over 0
  foreach value $values {
    if {$value > $::pull_cap} {
      incr over
    }
  }
  puts [format "Clock pull, %s: top registers on core_clk %.1f to %.1f ps, mean %.1f ps, %d over %.0f ps, partition pin %.1f ps" \
    $label [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
    [expr {$mean * 1e12}] $over [expr {$::pull_cap * 1e12}] \
    [expr {[pull_arrival [[$::block findInst u_chain0] findITerm core_clk]] * 1e12}]]
}

# A buffer taken out of the tree, its loads moved to its input's net
proc pull_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  lappend ::pull_nets [$input getName]
  set ::pull_nets [lsearch -all -inline -exact -not $::pull_nets [$output getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach name [lsort -unique $::pull_nets] {
    est::estimate_parasitic_net [get_nets [pull_sta_name $name]]
  }
  sta::delays_invalid
}

pull_report "before"

# Delay buffers on the latest registers' paths
# The tree builder padded whole branches to its slowest one. The delay
# buffer nearest to the latest register is taken out, unless a register
# behind it would then come more than CLOCK_PULL_FLOOR before the mean, or
# the net that its input then drives would span more than CLOCK_PULL_SPAN
# um. Delay buffers in a row along the trunk also repeat it, and taking
# two of them out would leave one buffer driving both wires.
proc pull_path {pin_name} {
  set inst [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set iterm [$inst findITerm CLK]
  set path {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    lappend path $driver
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $path
}

# Half perimeter in um of the net that a buffer's input would drive once
# the buffer is taken out
proc pull_span {inst} {
  set xs {}
  set ys {}
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $span]
}

proc pull_below {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[pull_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[pull_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [pull_sta_name [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Registers over the cap are tried latest first. One with no delay buffer
# left to take out is passed over, so that a late branch that the floor
# holds back does not stop the pull of the others.
set taken 0
set refused {}
set passed {}
while {$taken < 50} {
  set arrivals [pull_registers]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set over {}
  dict for {pin time} $arrivals {
    if {$time > $pull_cap && ![dict exists $passed $pin]} {
      lappend over [list $pin $time]
    }
  }

  set candidate ""
  foreach entry [lsort -real -decreasing -index 1 $over] {
    lassign $entry latest latest_time
    foreach inst [pull_path [string map {[ \\[ ] \\]} $latest]] {
      if {![string match *delaybuf* [$inst getName]] || [dict exists $refused [$inst getName]]} continue
      set delay [expr {[pull_arrival [$inst findITerm Y]] - [pull_arrival [$inst findITerm A]]}]
      set earliest $latest_time
      foreach pin [pull_below [[$inst findITerm Y] getNet]] {
        if {[dict exists $arrivals $pin]} {
          set earliest [expr {min($earliest, [dict get $arrivals $pin])}]
        }
      }
      if {$earliest - $delay < $mean - $pull_floor || [pull_span $inst] > $span_cap} {
        dict set refused [$inst getName] 1
        continue
      }
      set candidate $inst
      break
    }
    if {$candidate ne ""} break
    dict set passed $latest 1
  }
  if {$candidate eq ""} break
  puts [format "Clock pull: %s taken out, %.1f ps, for %s at %.1f ps, its input net then %.0f um" \
    [$candidate getName] [expr {$delay * 1e12}] $latest [expr {$latest_time * 1e12}] [pull_span $candidate]]
  pull_bypass $candidate
  incr taken
}
pull_report "$taken delay buffers taken out of the top's tree"
if {[dict size $refused] > 0} {
  puts "Clock pull: kept for the floor or the span [lsort [dict keys $refused]]"
}
if {[dict size $passed] > 0} {
  puts "Clock pull: [dict size $passed] registers over the cap with no delay buffer left to take out"
}

# Delay buffers ahead of the partitions' trunk
# The tree stage delays the trunk when the top's own registers come later
# than the partitions'. With the top's late branches taken in above, those
# buffers only add to the partitions' insertion delay. They go last, because
# the root net's placement estimate reads about 10 ps slower than its
# extraction and would move every top register.
set trunk 0
foreach inst [$block getInsts] {
  if {[string match trunk_delay_* [$inst getName]]} {
    pull_bypass $inst
    incr trunk
  }
}
pull_report "$trunk delay buffers ahead of the trunk taken out"

source [file join [file dirname [info script]] slew_eco.tcl]
