# Clock trunk from the core_clk port along the spine to the partitions

# The partitions' clock pins face each other across the spine at the middle of
# their inner edges. The trunk runs west from the port along the middle of the
# spine in buffers TRUNK_SPACING apart, and its last buffer, between the two
# pins, drives both.
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm core_clk]
set source [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y

set pin_x 0
set pin_y 0
foreach held $::trunk_pins {
  lassign $held inst_name pin
  lassign [[[$block findInst $inst_name] findITerm $pin] getAvgXY] found x y
  set pin_x [expr {$pin_x + $x / double([llength $::trunk_pins])}]
  set pin_y [expr {$pin_y + $y / double([llength $::trunk_pins])}]
}

# Root buffer at the port
# The constraints drive the port with a BUFx8 in RVT, which drove the 180 um
# net to the trunk, the top's tree and the divider, so the trunk's first
# buffer got a 142 ps edge at SS (layout-12). A trunk buffer beside the port
# now drives that net and the port sees only a stub.
set master [$db findMaster $::env(TRUNK_BUFFER)]
set root [odb::dbInst_create $block $master clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$source getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $source
[$root findITerm Y] connect $root_net
set core_box [$block getCoreArea]
set root_x [expr {min($port_x, [$core_box xMax]) - 2 * [$master getWidth]}]
$root setLocation $root_x [expr {int($port_y - [$master getHeight] / 2)}]
$root setPlacementStatus PLACED

set spacing [ord::microns_to_dbu $::env(TRUNK_SPACING)]
set count [expr {int(ceil(($port_x - $pin_x) / double($spacing)))}]
set step [expr {($port_x - $pin_x) / double($count)}]
set net $root_net
for {set index 1} {$index <= $count} {incr index} {
  set buffer [odb::dbInst_create $block $master clock_trunk_$index]
  set x [expr {int($port_x - $index * $step - [$master getWidth] / 2)}]
  set y [expr {int($pin_y - [$master getHeight] / 2)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  # A net named as an instance makes the SPEF's internal nodes read as that
  # instance's pins, and OpenSTA drops them (STA-1652)
  set net [odb::dbNet_create $block clock_trunk_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}

foreach held $::trunk_pins {
  lassign $held inst_name pin
  [[$block findInst $inst_name] findITerm $pin] connect $net
}
puts "Clock trunk: root buffer at the port, $count buffers from x [format %.1f [ord::dbu_to_microns $port_x]] to [format %.1f [ord::dbu_to_microns [expr {int($pin_x)}]]] um at y [format %.1f [ord::dbu_to_microns [expr {int($pin_y)}]]] um"
