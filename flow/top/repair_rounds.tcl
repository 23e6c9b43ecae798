# Repair of the top's routed result, in both modes, with one route at the end

# Each round loads one corner in one mode and repairs the database of the
# round before, so that a later round sees every earlier change. The nets
# that the rounds change are routed incrementally where REPAIR_ROUNDS names
# a route and after the last round, and no step after that route changes a
# cell other than by its threshold.
# The steps are those of flow/scripts/eco.tcl, each in a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ECO_INPUT ECO_SCRIPT LEVEL_SDC RCX_RULES REPAIR_ROUNDS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "$name is not set"
  }
}
set started [clock seconds]
set input [file normalize $::env(ECO_INPUT)]
set objects $::env(OBJECTS_DIR)
set output [file normalize $::env(RESULTS_DIR)/5_route.odb]
set output_sdc [file normalize $::env(RESULTS_DIR)/5_route.sdc]
if {$input eq $output} {
  error "ECO_INPUT is this stage's own output $output"
}
file delete -force $output $output_sdc
foreach file [glob -nocomplain $objects/5_eco_*.spef $objects/5_eco_*.odb $objects/5_eco.sdc \
  $objects/5_eco_*.stripped] {
  file delete -force $file
}

proc step {corners mode args} {
  set names {ECO_STEP CORNERS SIGNOFF_MODE}
  set saved {}
  foreach name $names {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
  }
  set ::env(ECO_STEP) $args
  set ::env(CORNERS) $corners
  # In func the flow's constraints serve, with scan_en free as in the repair
  # stage before. With one corner loaded they time every path as sign-off
  # does in func, and the hold of scan paths besides.
  unset -nocomplain ::env(SIGNOFF_MODE)
  if {$mode eq "shift"} {
    set ::env(SIGNOFF_MODE) shift
  }
  set openroad [expr {[env_var_exists_and_non_empty OPENROAD_EXE] ? $::env(OPENROAD_EXE) : "openroad"}]
  try {
    exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(ECO_SCRIPT) >@ stdout 2>@ stderr
  } finally {
    foreach name $names {
      unset -nocomplain ::env($name)
      if {[dict exists $saved $name]} {
        set ::env($name) [dict get $saved $name]
      }
    }
  }
}

proc need {file} {
  if {![file isfile $file]} {
    error "the step before did not write $file"
  }
}

# Route of the changed nets
# The route step removes the wires of the nets that DRT-1231 names and
# leaves a marker, and the route runs again in a new session.
proc route_changes {placed routed} {
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $placed.stripped
    file delete -force $routed
    if {![catch {step [lindex $::env(CORNERS) 0] func route $placed $routed} message]} {
      need $routed
      break
    }
    if {![file exists $placed.stripped] || $attempt == 4} {
      error $message
    }
    puts "Routing again, try [expr {$attempt + 1}]"
  }
}

# Nets near the DRC markers and on the pins that the environment names lose
# their wires ahead of the first route (flow/top/strip_wires.tcl)
proc strip_wires {input output} {
  set ::env(REPAIR_STRIP_INPUT) $input
  set ::env(REPAIR_STRIP_OUTPUT) $output
  set openroad [expr {[env_var_exists_and_non_empty OPENROAD_EXE] ? $::env(OPENROAD_EXE) : "openroad"}]
  file delete -force $output
  exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(REPAIR_STRIP_SCRIPT) >@ stdout 2>@ stderr
  need $output
}

# Rounds, and routes where the list asks for one
set strip [expr {[env_var_exists_and_non_empty REPAIR_STRIP_POINTS] ||
                 [env_var_exists_and_non_empty REPAIR_STRIP_PINS]}]
set database $input
set number 0
set routes 0
foreach round $::env(REPAIR_ROUNDS) {
  if {$round eq "route"} {
    incr routes
    if {$routes == 1 && $strip} {
      strip_wires $database $objects/5_eco_stripped.odb
      set database $objects/5_eco_stripped.odb
    }
    route_changes $database $objects/5_eco_${routes}_routed.odb
    set database $objects/5_eco_${routes}_routed.odb
    continue
  }
  lassign $round corners repairs mode clock
  incr number
  set what [join [concat [expr {$clock eq "clock" ? [file tail $::env(ECO_CLOCK_TCL)] : ""}] $repairs] { and }]
  puts "Repair round $number: $what at $corners in $mode"
  set spef $objects/5_eco_${number}_before.spef
  step [lindex $::env(CORNERS) 0] func extract $database $spef
  need $spef
  step $corners $mode repair $database $spef $objects/5_eco_${number}_placed.odb $repairs $clock
  need $objects/5_eco_${number}_placed.odb
  set database $objects/5_eco_${number}_placed.odb
}
if {$routes == 0 && $strip} {
  strip_wires $database $objects/5_eco_stripped.odb
  set database $objects/5_eco_stripped.odb
}
route_changes $database $objects/5_eco_routed.odb
set database $objects/5_eco_routed.odb
step [lindex $::env(CORNERS) 0] func extract $database $objects/5_eco_after.spef
need $objects/5_eco_after.spef

# Threshold swap on paths short of setup, which leaves every wire in place
if {[env_var_exists_and_non_empty ECO_SWAP_MODE]} {
  step $::env(CORNERS) $::env(ECO_SWAP_MODE) swap $database $objects/5_eco_after.spef $objects/5_eco_swapped.odb
  need $objects/5_eco_swapped.odb
  set database $objects/5_eco_swapped.odb
}

# Figures in each mode at each corner, and the constraints for the final stage
foreach mode {func shift} {
  foreach corner $::env(CORNERS) {
    puts "Figures in $mode at $corner"
    step $corner $mode figures $database $objects/5_eco_after.spef
  }
}
step $::env(CORNERS) func report $database $objects/5_eco_after.spef $objects/5_eco.sdc
need $objects/5_eco.sdc

file copy -force $database $output.part
file rename -force $output.part $output
file copy -force $objects/5_eco.sdc $output_sdc.part
file rename -force $output_sdc.part $output_sdc
puts "Repair stage took [expr {[clock seconds] - $started}] s"
