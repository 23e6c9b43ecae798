# Clock wires on M5 and SRAM clock pins held out of the tree

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 with 19
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which arrives well
# before the registers. Each SRAM's clock pin is taken off its net here and
# hung on the register tree next to it after the tree is built. A partition's
# clock pin is taken off too and fed by the trunk along the spine.
set block [ord::get_db_block]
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
