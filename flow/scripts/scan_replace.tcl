# Scan flops in place of the plain ones

# The kit's SDFH has the plain flop's pins plus SE and SI, but odb swaps only
# masters with equal pin lists, so each flop is made again under its own name.
# SI is tied to the flop's own output until the chains are stitched after
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set replaced 0
set excluded {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $plain -> drive flavour]} continue
  set name [$inst getName]
  set keep 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend excluded $name
    continue
  }

  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr replaced
}
puts "Scan flops: $replaced replaced, [llength $excluded] left out: $excluded"
