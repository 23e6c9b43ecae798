# Drivers of nets over the slew limit at SS, up to three sizes up
# Sized on the extracted wires, which a resized driver keeps until the route
# after the round.
for {set round 1} {$round <= 3} {incr round} {
  set nets [slew_violator_nets]
  if {[llength $nets] == 0} break
  set sized [upsize_drivers $nets]
  puts "Slew repair, round $round: [llength $nets] nets over the slew limit, $sized drivers sized up"
  if {$sized == 0} break
}
