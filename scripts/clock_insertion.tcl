# Clock arrivals at every register, macro and clock port, read by clock_insertion.py

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# The edge that clocks a register or macro pin, or nothing for a clock gate or a data pin
proc active_edge {pin roles} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in $roles} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
  }
  $edges finish
  return $active
}

# {clock {min seconds max seconds}} from each clock's own edge, which for a generated clock
# includes its source latency through the divider
proc latencies {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {[dict exists $found $clock $side]} { set time [tcl::mathfunc::$side $time [dict get $found $clock $side]] }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

proc report_sink {kind pin edge} {
  set found [latencies $pin $edge]
  if {![dict size $found]} { puts "unclocked [get_full_name $pin]" }
  dict for {clock times} $found {
    if {[dict exists $times min] && [dict exists $times max]} {
      puts "sink $kind $clock [get_full_name $pin] [ns [dict get $times min]] [ns [dict get $times max]]"
    } else {
      puts "unclocked [get_full_name $pin]"
    }
  }
}

# Registers, once the timer has found every arrival
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set clocked {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[string match $::measure_macro_cells [get_property $instance ref_name]]} continue
  set edge [active_edge $pin {"Reg Clk to Q" "Latch En to Q"}]
  if {$edge eq ""} {
    puts "gate [get_full_name $pin]"
    continue
  }
  dict set clocked [get_full_name $instance] [get_full_name $pin]
  report_sink register $pin $edge
}

# Macros, whose write clock launches nothing, so the timer does not count it among the registers
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ $::measure_macro_cells" *]
puts "macros [llength $macros]"
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set edge [active_edge $pin {"Reg Clk to Q" setup hold}]
    if {$edge ne ""} { report_sink macro $pin $edge }
  }
}

# Forwarded clock ports
foreach port $::measure_clock_ports {
  report_sink port [sta::find_pin $port] rise
}

# Registers on the paths of each port group
foreach {group direction patterns} $::measure_port_groups {
  set ports {}
  foreach port [all_${direction}s] {
    set name [get_full_name $port]
    if {$name in $::measure_clock_ports || $name in $::measure_port_exclusions} continue
    foreach pattern $patterns { if {[string match $pattern $name]} { lappend ports $port; break } }
  }
  if {![llength $ports]} {
    puts "group $group 0"
    continue
  }
  if {$direction eq "input"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set members {}
  foreach pin $pins {
    set instance [get_cells -quiet -of_objects $pin]
    if {![llength $instance]} continue
    set name [get_full_name $instance]
    if {[dict exists $clocked $name]} { dict set members [dict get $clocked $name] 1 }
  }
  puts "group $group [llength $ports] [join [dict keys $members]]"
}
