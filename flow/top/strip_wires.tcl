# Wires removed ahead of an incremental route, which lays them again

# The detailed router does not check the deck's V1.S.2 rule, between a V1
# cut and an M2 line end. The signal nets with a V1 cut or an M2 wire
# vertex within REPAIR_STRIP_REACH (0.2 um unless set) of a marker of
# REPAIR_STRIP_POINTS (x y pairs in um) lose their wires and keep their
# guides.
#
# The incremental route of the top stopped with DRT-1231 on scan enable pins
# of the solver's coefficient registers, which it had to route again, and
# started over. The nets on the pins of REPAIR_STRIP_PINS (patterns of
# instance/pin) lose their wires too, so that the route lays them from the
# start.
foreach name {REPAIR_STRIP_INPUT REPAIR_STRIP_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {REPAIR_STRIP_POINTS REPAIR_STRIP_PINS} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
read_db $::env(REPAIR_STRIP_INPUT)
set block [ord::get_db_block]
set reach [ord::microns_to_dbu [expr {[info exists ::env(REPAIR_STRIP_REACH)] ? $::env(REPAIR_STRIP_REACH) : 0.2}]]
set points {}
foreach {x y} $::env(REPAIR_STRIP_POINTS) {
  lappend points [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

set stripped {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set hit 0
  set x 0
  set y 0
  while {!$hit} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[[$decoder getLayer] getName] eq "M2"} {
        foreach {px py} $points {
          if {abs($x - $px) <= $reach && abs($y - $py) <= $reach} {
            set hit 1
          }
        }
      }
      continue
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    if {[[$via getBottomLayer] getName] ne "M1"} continue
    foreach {px py} $points {
      if {abs($x - $px) <= $reach && abs($y - $py) <= $reach} {
        set hit 1
      }
    }
  }
  if {$hit} {
    lappend stripped [$net getName]
  }
}
set near [llength $stripped]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getName] in $stripped} continue
    foreach pattern $::env(REPAIR_STRIP_PINS) {
      if {[string match $pattern $pin]} {
        lappend stripped [$net getName]
        break
      }
    }
  }
}

foreach name $stripped {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  if {[llength [$net getGuides]] == 0} {
    error "net $name has no guides to route it again"
  }
}
if {$near == 0 && [llength $::env(REPAIR_STRIP_POINTS)] > 0} {
  error "no net has a V1 cut or an M2 vertex near the points $::env(REPAIR_STRIP_POINTS)"
}
if {[llength $stripped] == $near && [llength $::env(REPAIR_STRIP_PINS)] > 0} {
  error "no net is on a pin of $::env(REPAIR_STRIP_PINS)"
}
puts "Wires removed near DRC markers: [join [lrange $stripped 0 [expr {$near - 1}]] {, }]"
puts "Wires removed on the pins of REPAIR_STRIP_PINS: [expr {[llength $stripped] - $near}] nets"
write_db $::env(REPAIR_STRIP_OUTPUT)
