# The steps of the top's last repair stage: flow/scripts/eco.tcl, with the
# parasitics estimated again and the extraction read again once the fillers
# are out of a round's database

# The route step fills the database that it writes. On such a database
# remove_fillers leaves the estimator with nets waiting for an estimate, and
# the resizer then stops at its start with EST-0104 (inconsistent parasitics
# state). The rounds after a route in this stage did so until this change.
rename remove_fillers eco_remove_fillers
proc remove_fillers {args} {
  eco_remove_fillers {*}$args
  if {![info exists ::spef]} {
    error "repair_eco: remove_fillers outside a step that has read an extraction"
  }
  estimate_parasitics -placement
  read_parasitics $::spef
}

source [file join [file dirname [info script]] .. scripts eco.tcl]
