# AXI port arcs of the top's views
#
# In func the AXI registers run on axi_clk, which the divider makes inside
# the block. write_timing_model relates arcs only to clocks defined on ports,
# so it gives the AXI ports none, and in both modes it relates s_axi_aclk to
# itself. We measure these arcs against the core_clk edge at its port and
# write them into the view in place of the model's own.

set mode $::SIGNOFF_MODE
if {$mode eq "func"} {
  set forwarded_clock axi_clk
  set forwarded_type rising_edge
} else {
  # In shift the clock mux passes core_clk straight to s_axi_aclk
  set forwarded_clock core_clk
  set forwarded_type combinational
}

set axi_inputs {}
set axi_outputs {}
foreach port [get_ports s_axi_*] {
  set name [get_full_name $port]
  if {$name eq "s_axi_aclk" || $name eq "s_axi_aresetn" || $mode ne "func"} continue
  if {[get_property $port direction] eq "input"} {
    lappend axi_inputs $name
  } else {
    lappend axi_outputs $name
  }
}

# Reference
# The source latency was zeroed for the model. Here axi_clk must keep its
# path from the core_clk port through the divider. The paths start and end
# at a virtual clock with axi_clk's waveform, so that a setup check captures
# one axi_clk period after its launch and a hold check at the same edge.
unset_clock_latency -source [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
if {$mode eq "func"} {
  set axi_period [get_property [get_clocks axi_clk] period]
  create_clock -name axi_reference -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]]

  unset_input_delay -clock [get_clocks s_axi_aclk] [get_ports $axi_inputs]
  set_input_delay -clock axi_reference 0 [get_ports $axi_inputs]
  unset_output_delay -clock [get_clocks s_axi_aclk] [get_ports $axi_outputs]
  set_output_delay -clock axi_reference 0 [get_ports $axi_outputs]
}

# Loads of the view's output table
set lib_file $::env(RESULTS_DIR)/$view.lib
set source [open $lib_file]
set lib_text [read $source]
close $source
if {![regexp {lu_table_template\(template_1\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance\s*;\s*index_1\("([^"]+)"\)} \
  $lib_text -> load_index]} {
  error "$lib_file has no output load template template_1"
}
set loads [lmap value [split $load_index ,] {string trim $value}]

proc slack_of {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc value_list {values} {
  return [join [lmap value $values {format %.5f $value}] ,]
}

# Setup and hold at the inputs
set arcs {}
foreach name $axi_inputs {
  set port [get_ports $name]
  set groups {}
  foreach check {setup hold} side {max min} {
    set values {}
    foreach edge {rise fall} {
      set slack [slack_of -${edge}_from $port -path_delay $side]
      if {$slack eq ""} break
      lappend values [expr {$check eq "setup" ? $axi_period - $slack : -$slack}]
    }
    if {[llength $values] < 2} continue
    lappend groups [join [list \
      "      timing() \{" \
      "        related_pin : \"core_clk\";" \
      "        timing_type : ${check}_rising;" \
      "        rise_constraint(scalar) \{" \
      "          values(\"[value_list [lindex $values 0]]\");" \
      "        \}" \
      "        fall_constraint(scalar) \{" \
      "          values(\"[value_list [lindex $values 1]]\");" \
      "        \}" \
      "      \}"] \n]
  }
  dict set arcs $name $groups
}

# Clock to output at each load of the template
proc output_arc {loads delays slews {type rising_edge}} {
  set lines [list \
    "      timing() \{" \
    "        related_pin : \"core_clk\";"]
  if {$type eq "combinational"} {
    lappend lines "        timing_sense : positive_unate;"
  }
  lappend lines "        timing_type : $type;"
  foreach edge {rise fall} {
    lappend lines \
      "        cell_$edge\(template_1\) \{" \
      "          index_1(\"[value_list $loads]\");" \
      "          values(\"[value_list [dict get $delays $edge]]\");" \
      "        \}" \
      "        ${edge}_transition\(template_1\) \{" \
      "          index_1(\"[value_list $loads]\");" \
      "          values(\"[value_list [dict get $slews $edge]]\");" \
      "        \}"
  }
  lappend lines "      \}"
  return [join $lines \n]
}

proc port_slew {port edge} {
  return [get_property $port slew_max_$edge]
}

foreach name $axi_outputs {
  set port [get_ports $name]
  set delays {}
  set slews {}
  foreach load $loads {
    set_load $load $port
    foreach edge {rise fall} {
      set slack [slack_of -${edge}_to $port -path_delay max]
      if {$slack eq ""} {
        error "no path to the output $name"
      }
      dict lappend delays $edge [expr {$axi_period - $slack}]
      dict lappend slews $edge [port_slew $port $edge]
    }
  }
  dict set arcs $name [list [output_arc $loads $delays $slews]]
}

# Forwarded clock
# The arrival of the clock that drives s_axi_aclk, at the port's driver,
# counted from the core_clk edge that causes it. The clock defined on the
# port itself keeps one arrival whatever the load.
proc clock_latency {pin clock_name edge} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set clock [sta::find_clock $clock_name]
  set found ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ \\S+ \\S+ $clock_name \\S \\(clock prop" [$path tag]]} continue
    set time [expr {([$path arrival] - [$clock time $edge]) * 1e12}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no propagated arrival of $clock_name at [get_full_name $pin]"
  }
  return $found
}

set port [get_ports s_axi_aclk]
set net [[[ord::get_db_block] findBTerm s_axi_aclk] getNet]
set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
if {[llength $driver] != 1} {
  error "s_axi_aclk has [llength $driver] drivers"
}
set delays {}
set slews {}
foreach load $loads {
  set_load $load $port
  foreach edge {rise fall} {
    dict lappend delays $edge [clock_latency $driver $forwarded_clock $edge]
    dict lappend slews $edge [port_slew $port $edge]
  }
}
dict set arcs s_axi_aclk [list [output_arc $loads $delays $slews $forwarded_type]]
puts [format "AXI arcs: s_axi_aclk rises %.1f ps after core_clk at the least load" [lindex [dict get $delays rise] 0]]

# The view with the measured arcs in place of the model's own
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced group at $start"
}

set written 0
dict for {name groups} $arcs {
  set quoted [string map {[ \\[ ] \\]} $name]
  if {![regexp -indices "\n\\s*pin\\(\"$quoted\"\\)\\s*\\\{" $lib_text match]} {
    error "$lib_file has no pin $name"
  }
  set open [lindex $match 1]
  set close [group_end $lib_text $open]
  set body [string range $lib_text [expr {$open + 1}] [expr {$close - 1}]]

  # Drop whatever timing groups the model wrote for this pin
  while {[regexp -indices {\n\s*timing\(\)\s*\{} $body found]} {
    set end [group_end $body [lindex $found 1]]
    set body [string replace $body [lindex $found 0] $end]
  }
  set body "[string trimright $body]\n[join $groups \n]\n    "
  set lib_text [string replace $lib_text [expr {$open + 1}] [expr {$close - 1}] $body]
  incr written [llength $groups]
}

set output [open $lib_file.part w]
puts -nonewline $output $lib_text
close $output
file rename -force $lib_file.part $lib_file
puts "AXI arcs: $written timing groups on [dict size $arcs] pins of $lib_file"
