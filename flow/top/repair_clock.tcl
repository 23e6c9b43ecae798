# Changes of the top's first repair round: cells moved off a DRC marker,
# then the clock pull and the slew repair (flow/top/clock_pull.tcl)

# Cells moved by whole sites along their row
# The router picks a pin's access point from the cell's position against
# the routing tracks and does not check the deck's V1.S.2 rule, so at a
# marker between a router's V1 cut and a V1 inside a cell the same cut
# comes back each time the nets are routed again. REPAIR_MOVE_CELLS holds
# pairs of an instance name and a signed count of sites; one site is 54 nm,
# half an M3 pitch off, so the cell meets the tracks at other points. The
# repair step routes the nets of every moved cell again, and its legaliser
# checks the new places.
if {[info exists ::env(REPAIR_MOVE_CELLS)] && $::env(REPAIR_MOVE_CELLS) ne ""} {
  set move_block [ord::get_db_block]
  set move_width [[[lindex [$move_block getRows] 0] getSite] getWidth]
  set move_names {}
  foreach inst [$move_block getInsts] {
    dict set move_names [string map {\\ {}} [$inst getName]] $inst
  }
  foreach {name sites} $::env(REPAIR_MOVE_CELLS) {
    if {![dict exists $move_names $name]} {
      error "repair_clock: no instance $name to move"
    }
    if {![string is integer -strict $sites] || $sites == 0} {
      error "repair_clock: $sites is not a count of sites for $name"
    }
    set inst [dict get $move_names $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * $move_width}] $y
    puts [format "Moved %s by %d sites to x %.3f um" $name $sites \
      [ord::dbu_to_microns [expr {$x + $sites * $move_width}]]]
  }
}

source [file join [file dirname [info script]] clock_pull.tcl]
