# Pin placement procedures for both levels

# Ports of the block whose names match any of the patterns, ordered by bus
# name and then by bit
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} { return $order }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

# Place pins in a row along one die edge, starting at a coordinate along that
# edge and stepping by a whole number of tracks. Returns the next free
# coordinate.
proc place_pin_row {names edge layer start tracks} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {south north}} {
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
    set offset [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  } else {
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
    set offset [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
  }
  set step [expr {$tracks * $pitch}]
  set position [expr {$offset + ceil(($start - $offset) / $pitch - 1e-6) * $pitch}]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  foreach name $names {
    switch $edge {
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
    }
    if {$edge in {south north}} {
      set size [list $width 0.4]
    } else {
      set size [list 0.4 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

# Length along an edge that a row of pins takes
proc pin_row_length {count layer tracks} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  return [expr {$count * $tracks * [ord::dbu_to_microns [$tech_layer getPitch]]}]
}
