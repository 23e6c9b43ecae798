# Clock wires on M5, clock gates sized up, and SRAM clock pins held out of
# the tree

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 with 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Clock gates
# Synthesis maps every clock gate to ICGx1 in LVT, which takes 66 ps at SS
# into 10 fF with a 119 ps edge. ICGx8DC in SLVT drives 30 fF in 31 ps with
# a 42 ps edge, as a BUFx16f does. The gates take CLOCK_GATE_CELL before the
# tree is built, so that each can drive the first level of its own tree.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set resized_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] && $master ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized_gates
  }
}
puts "Clock gates made $::env(CLOCK_GATE_CELL): $resized_gates"

# SRAM and partition clock pins
# The tree builder puts macros on a tree of their own, which arrives well
# before the registers. Each SRAM's clock pin is taken off its net here and
# hung on the register tree next to it after the tree is built. A partition's
# clock pin is taken off too and fed by the trunk along the spine.
set ::held_clock_pins {}
set ::trunk_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} continue
    if {$pin in $::env(SRAM_CLOCK_PINS)} {
      lappend ::held_clock_pins [list [$inst getName] $pin [$net getName]]
    } elseif {"[$inst getName]/$pin" in $::env(TRUNK_CLOCK_PINS)} {
      lappend ::trunk_pins [list [$inst getName] $pin [$net getName]]
    } else {
      continue
    }
    $iterm disconnect
  }
}
puts "Clock pins held out of the tree: [llength $::held_clock_pins] of SRAMs, [llength $::trunk_pins] of partitions"
