# Post-route repair of the routed database named by ECO_INPUT

source $::env(SCRIPTS_DIR)/load.tcl

proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc read_design {database} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $database
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  # Clock nets that a round changes are timed with estimates until they are
  # routed again. At the platform's 51 ohm/um these came out well after
  # their extraction, so they take the layer that the tree stage assumed.
  if {[env_var_exists_and_non_empty ECO_CLOCK_WIRE_LAYER]} {
    set_wire_rc -clock -layer $::env(ECO_CLOCK_WIRE_LAYER)
  }
}

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# The SDC sets the port budgets from the clock arrival, so it is read once
# the extracted wires are in. Its loads are then timed wrongly until the
# SPEF is read again.
proc read_timing {spef} {
  read_parasitics $spef
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(LEVEL_SDC)
  if {[env_var_exists_and_non_empty ECO_SDC_TCL]} {
    source $::env(ECO_SDC_TCL)
  }
  set_propagated_clock [all_clocks]
  read_parasitics $spef
}

# Slack in ps at each corner, and the drive limits
proc report_figures {label} {
  set ps 1e12
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set line [list]
    foreach side {max min} check {setup hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * $ps}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * $ps}]
      lappend line [format "%s worst slack %.1f ps TNS %.1f ps" $check $worst $total]
    }
    puts "$label, $corner: [join $line {, }]"
  }
  puts [format "%s: endpoints failing setup %d, hold %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts [format "%s: pins over the slew limit %d, over the capacitance limit %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  set file $::env(REPORTS_DIR)/5_eco_[string tolower [lindex $label 0]]_[join $::env(CORNERS) _].rpt
  report_checks -path_delay max -group_path_count 5 -format end > $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  report_check_types -max_slew -max_capacitance -violators -max_count 50 >> $file
}

# Signal nets with a pin over its slew limit, at the slow corner
proc slew_violator_nets {} {
  set file $::env(OBJECTS_DIR)/5_eco_slew.txt
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits > $file
  set block [ord::get_db_block]
  set nets {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  close $source
  return [dict keys $nets]
}

# The next stronger cell of the same function and threshold voltage, or
# nothing. ASAP7 names give the drive after the function (BUFx12f, AO21x2).
proc stronger_master {name} {
  set pattern {^([A-Z0-9]+)x(\d+)(?:p(\d+))?f?_(ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern $name -> base whole fraction tail]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp $pattern $other -> other_base other_whole other_fraction other_tail]} continue
      if {$other_base ne $base || $other_tail ne $tail} continue
      set skip 0
      foreach banned $::env(DONT_USE_CELLS) {
        if {[string match $banned $other]} {
          set skip 1
        }
      }
      if {$skip} continue
      set other_drive [expr {$other_whole + ($other_fraction eq "" ? 0 : double("0.$other_fraction"))}]
      if {$other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Drivers of the given nets one size up, skipping registers and macros
proc upsize_drivers {nets} {
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} continue
      set stronger [stronger_master [$master getName]]
      if {$stronger eq ""} continue
      replace_cell [$inst getName] $stronger
      incr count
    }
  }
  return $count
}

# Each step runs in a session of its own, this script again with ECO_STEP
# set. Extraction reorders the wires that it reads and drops their patches,
# so it never runs on a database that is routed again, and the detailed
# router needs about 13 GB on top of whatever its session already holds.
proc session {step args} {
  set ::env(ECO_STEP) [list $step {*}$args]
  set corners $::env(CORNERS)
  if {[info exists ::session_corners]} {
    set ::env(CORNERS) $::session_corners
  }
  if {[info exists ::session_mode]} {
    set ::env(SIGNOFF_MODE) $::session_mode
  }
  set openroad [expr {[env_var_exists_and_non_empty OPENROAD_EXE] ? $::env(OPENROAD_EXE) : "openroad"}]
  try {
    log_cmd exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::script >@ stdout 2>@ stderr
  } finally {
    unset ::env(ECO_STEP)
    unset -nocomplain ::env(SIGNOFF_MODE)
    set ::env(CORNERS) $corners
  }
}

set script [file normalize [info script]]
set step ""
if {[env_var_exists_and_non_empty ECO_STEP]} {
  set arguments [lassign $::env(ECO_STEP) step]
}

# Extraction
if {$step eq "extract"} {
  lassign $arguments database spef
  log_cmd read_db {*}[hier_options] $database
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set extracted [exec grep -c {^\*D_NET } $spef]
  if {$routed == 0 || $extracted < $routed} {
    error "$spef holds $extracted nets of the $routed routed"
  }
  puts "Extracted $extracted nets into $spef"
  exit
}

# Repair and placement
if {$step eq "repair"} {
  lassign $arguments input spef placed repairs clock
  read_design $input
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment \
      $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  set block [ord::get_db_block]

  # Every net gets a placement estimate ahead of the extracted parasitics,
  # which replace it wherever there are wires. With ECO_ROUTE = whole the
  # nets that an earlier round changed have none yet, and without it they
  # would be timed with no wire at all.
  estimate_parasitics -placement
  read_timing $spef
  report_figures "Before repair"
  set extracted_slew [slew_violator_nets]

  # Cells and pins before repair
  log_cmd remove_fillers
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }

  # Repair
  # Nets that the repair makes or changes get placement estimates, while
  # the others keep their extracted parasitics. Without a source the new
  # nets would have no wire load at all.
  est::set_parasitics_src placement
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  if {$clock eq "clock"} {
    source $::env(ECO_CLOCK_TCL)
    report_figures "After clock changes"
  }
  if {"design" in $repairs} {
    repair_design_helper
  }

  # On a routed design repair_timing switches to its detailed-routing
  # parasitics, and then crashed in the global router (SIGSEGV in
  # addDirtyNet) or stopped with RSZ-0074 on the old guides. It therefore
  # runs as on a placed design, with the routing check answering no
  # meanwhile.
  rename design_is_routed routed_check
  proc design_is_routed {args} {
    return 0
  }
  # Setup repair keeps its buffers. Removing them on the reset fanout looked
  # fine with placement estimates and left 14 pins at up to 340 ps once the
  # new wires were extracted.
  try {
    if {"setup" in $repairs} {
      repair_timing_helper -setup -skip_buffer_removal
    }
    if {"design" in $repairs} {
      repair_design_helper
    }
    if {"hold" in $repairs} {
      repair_timing_helper -hold
    }
  } finally {
    rename design_is_routed {}
    rename routed_check design_is_routed
  }

  # Drivers left over the slew limit
  # repair_design passed over some nets, such as an INVx1 driving 18 loads
  # at 321 ps. Their drivers go one size up, for nets over the limit as
  # extracted before the repair and as estimated after it.
  set nets {}
  if {"design" in $repairs} {
    set nets [lsort -unique [concat $extracted_slew [slew_violator_nets]]]
  }
  for {set round 1} {$round <= 3 && [llength $nets] > 0} {incr round} {
    set sized [upsize_drivers $nets]
    puts "Sizing round $round: [llength $nets] nets over the slew limit, $sized drivers sized up"
    if {$sized == 0} break
    estimate_parasitics -placement
    set nets [slew_violator_nets]
  }

  # Placement of new and resized cells
  log_cmd global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $places $name] ne $now} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

  # A new cell that finds no free site within reach stops the legaliser
  # (DPL-0036). The locked cells within 5 um of it, then 10 um, are freed
  # and it runs again, and the cells that it moves are routed again too.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_placement} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set stuck {}
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $text] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend stuck [$inst getBBox]
      }
    }
    if {[llength $stuck] == 0 || $attempt == 3} {
      error "detailed_placement failed: $message"
    }
    set reach [ord::microns_to_dbu [expr {5.0 * $attempt}]]
    set still {}
    set freed 0
    foreach inst $locked {
      set box [$inst getBBox]
      set near 0
      foreach other $stuck {
        if {[$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax] &&
            [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax]} {
          set near 1
          break
        }
      }
      if {$near} {
        $inst setPlacementStatus PLACED
        incr freed
      } else {
        lappend still $inst
      }
    }
    set locked $still
    puts "Legalising again with $freed cells freed around [llength $stuck] that found no site"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Changed nets
  # A net is routed again when its pins changed, or when one of its cells
  # is new, resized or moved
  set changed {}
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places $name]} {
      incr added
    } elseif {[lindex [dict get $places $name] 0] ne [lindex $now 0]} {
      incr resized
    } elseif {[dict get $places $name] ne $now} {
      incr moved
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set changed [$net getName] 1
      }
    }
  }
  set removed 0
  dict for {name place} $places {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]} {
      dict set changed [$net getName] 1
    }
  }
  set clock_nets 0
  dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  puts "Repair: $added cells added, $resized resized, $moved moved, $removed removed"
  puts "Repair: [dict size $changed] nets to route again, $clock_nets of them clock nets"

  proc kept_guides {changed} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[signal_net $net] && ![dict exists $changed [$net getName]]} {
        incr count [llength [$net getGuides]]
      }
    }
    return $count
  }

  set guides [kept_guides $changed]
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  if {[kept_guides $changed] != $guides} {
    error "the global router changed the guides of nets that keep their wires"
  }

  # Local nets
  # The incremental global router gives no guides to a net whose pins share
  # a gcell, and the detailed router then leaves it open. Such a net gets
  # guides over its gcells from its pin layers to the layer above the
  # lowest routing layer, as a full global route gives it.
  proc snap {lines value upward} {
    set found [expr {$upward ? [lindex $lines end] : [lindex $lines 0]}]
    foreach line $lines {
      if {!$upward && $line <= $value} {
        set found $line
      } elseif {$upward && $line >= $value} {
        return $line
      }
    }
    return $found
  }

  proc guide_local_net {net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    set boxes {}
    set levels [list [expr {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] + 1}]]
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
            lappend levels [$layer getRoutingLevel]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          lappend levels [[$shape getTechLayer] getRoutingLevel]
        }
      }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set xs [concat [$grid getGridX] [$die xMax]]
    set ys [concat [$grid getGridY] [$die yMax]]
    set rect [odb::new_Rect [snap $xs $x0 0] [snap $ys $y0 0] \
      [snap $xs [expr {$x1 + 1}] 1] [snap $ys [expr {$y1 + 1}] 1]]

    set bottom [tcl::mathfunc::min {*}$levels]
    set top [tcl::mathfunc::max {*}$levels]
    for {set level $bottom} {$level < $top} {incr level} {
      set lower [$tech findRoutingLayer $level]
      set upper [$tech findRoutingLayer [expr {$level + 1}]]
      set guide [odb::dbGuide_create $net $lower $upper $rect 0]
      $guide setIsConnectedToTerm [expr {$level == $bottom}]
      odb::dbGuide_create $net $upper $lower $rect 0
    }
  }

  set local 0
  dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [llength [$net getGuides]] == 0} {
      guide_local_net $net
      incr local
    }
  }
  puts "Guides made for $local local nets"
  log_cmd write_db $placed
  exit
}

# Detailed routing with the route stage's arguments, and fill
# The liberty and timing data stay out of this session to leave room for
# the router.
if {$step eq "route"} {
  lassign $arguments placed routed scope
  log_cmd read_db {*}[hier_options] $placed
  set block [ord::get_db_block]

  # Every net from its guides
  if {$scope eq "whole"} {
    set removed 0
    set unguided 0
    foreach net [$block getNets] {
      if {![signal_net $net]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
          [llength [$net getGuides]] == 0} {
        incr unguided
      }
    }
    if {$unguided > 0} {
      error "$unguided signal nets have no guides"
    }
    puts "Wires of $removed signal nets removed, their guides kept"
  }

  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append route_args " -verbose 1"
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  } else {
    lappend route_args -drc_report_iter_step 5
  }
  set route_args [concat [list \
    -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

  proc wire_print {wire} {
    list [$wire length] [$wire count]
  }

  set kept {}
  foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
      dict set kept [$net getName] [wire_print [$net getWire]]
    }
  }

  # A pin that has lost its access points stops the router with DRT-1231,
  # on nets that the repair left alone too. The wires of the nets named are
  # removed and the route runs again in a new session, because a second
  # detailed_route in this one starts from the state of the failed run.
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {$failed && $scope eq "whole"} {
    error "detailed_route failed: $message"
  }
  if {$failed} {
    set stripped 0
    foreach line [split "$text\n$message" \n] {
      if {![string match *DRT-1231* $line]} continue
      foreach word [split [string map {( " " ) " " , " " \{ " " \} " "} $line]] {
        set word [string trimright $word .:]
        set net NULL
        if {[string first / $word] > 0 && [set iterm [$block findITerm $word]] ne "NULL"} {
          set net [$iterm getNet]
        } elseif {$word ne "" && [set found [$block findNet $word]] ne "NULL"} {
          set net $found
        }
        if {$net ne "NULL" && [signal_net $net] && [$net getWire] ne "NULL"} {
          puts "Wire of [$net getName] removed"
          odb::dbWire_destroy [$net getWire]
          incr stripped
        }
      }
    }
    if {$stripped > 0} {
      log_cmd write_db $placed
      set marker [open $placed.stripped w]
      puts $marker $stripped
      close $marker
    }
    error "detailed_route failed: $message"
  }

  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) &&
      [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set iterations 1
    if {[repair_antennas]} {
      log_cmd detailed_route {*}$route_args
    }
    while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      log_cmd detailed_route {*}$route_args
      incr iterations
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
  if {![design_is_routed -verbose]} {
    error "detailed_route left nets unrouted"
  }
  set rerouted 0
  dict for {name print} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_print $wire] ne $print} {
      incr rerouted
    }
  }
  if {$scope ne "whole"} {
    puts "Routing changed the wires of $rerouted of the [dict size $kept] nets that kept theirs"
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    error "detailed_route left $violations violations, see $::env(REPORTS_DIR)/5_eco_drc.rpt"
  }

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  log_cmd write_db $routed
  exit
}

# Threshold swap on the paths that still miss setup
# A buffer of the same drive in SLVT has the same footprint and pins, so the
# swap leaves every wire as routed. Buffers are swapped along each path
# until its slack reaches the setup margin, which covers the difference
# between this extraction and sign-off's, and each swap is kept only while
# the endpoint's hold slack stays above the hold margin at every corner.
# Only buffers that drive a single pin are taken, so that no other path
# slows down or loses hold.
#
# With ECO_SWAP_METHOD = repair, the resizer swaps the threshold of any cell
# on the failing paths instead, and nothing else. The top's failing paths
# have no such buffer, and walking their points crashed OpenSTA in a
# session of two corners (Path::prevArc). The resizer checks no hold slack
# here, so the figures after the stage must be read at each corner.
proc flavour_free {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  return $base
}

if {$step eq "swap" && [env_var_exists_and_non_empty ECO_SWAP_METHOD] &&
    $::env(ECO_SWAP_METHOD) eq "repair"} {
  lassign $arguments routed spef swapped
  read_design $routed
  read_timing $spef
  report_figures "Before swap"
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # Run as on a placed design, for the reason given in the repair step
  rename design_is_routed routed_check
  proc design_is_routed {args} {
    return 0
  }
  try {
    log_cmd repair_timing -setup -sequence vt_swap \
      -setup_margin $::env(ECO_SWAP_SETUP_MARGIN) \
      -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
      -skip_buffer_removal -skip_last_gasp -verbose
  } finally {
    rename design_is_routed {}
    rename routed_check design_is_routed
  }

  # Only the threshold may change, or the wires would no longer fit
  set swapped_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "the swap added $name"
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} continue
    if {[flavour_free $before] ne [flavour_free $after]} {
      error "the swap changed $name from $before to $after"
    }
    incr swapped_count
  }
  if {[dict size $masters] != [llength [$block getInsts]]} {
    error "the swap removed cells"
  }
  puts "Threshold swap: $swapped_count cells swapped"
  report_figures "After swap"
  log_cmd write_db $swapped
  exit
}

if {$step eq "swap"} {
  lassign $arguments routed spef swapped
  read_design $routed
  read_timing $spef
  report_figures "Before swap"
  set block [ord::get_db_block]
  # Margins in ps, the kit's time unit, as get_property gives slacks
  set hold_margin $::env(ECO_SWAP_HOLD_MARGIN)
  set setup_margin $::env(ECO_SWAP_SETUP_MARGIN)
  set count 0
  # A swap deletes the path objects found before it, so only the endpoints'
  # names are kept and each path is found again.
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint_name $endpoints {
    # The points of a path to an output port crash OpenSTA (SIGSEGV in
    # Path::vertex), so such paths are left as they are and listed.
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      puts "Swap path to $endpoint_name: port endpoint, left as it is"
      continue
    }
    set path [find_timing_paths -path_delay max -to $endpoint]
    puts "Swap path to $endpoint_name: setup slack [get_property $endpoint slack_max] ps"
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set pin_name [get_full_name $pin]
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_[RL]$} $name -> base]} continue
      set net [[$inst findITerm Y] getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
      lappend candidates [list $inst $name ${base}_ASAP7_75t_SL]
    }
    foreach candidate $candidates {
      if {[get_property $endpoint slack_max] >= $setup_margin} break
      lassign $candidate inst slow fast
      replace_cell [$inst getName] $fast
      if {[get_property $endpoint slack_min] < $hold_margin} {
        replace_cell [$inst getName] $slow
        continue
      }
      incr count
    }
    puts "  now [get_property $endpoint slack_max] ps, hold [get_property $endpoint slack_min] ps"
  }
  puts "Threshold swap: $count buffers made SLVT"
  report_figures "After swap"
  log_cmd write_db $swapped
  exit
}

# Timing after repair, and the constraints for the final stage
if {$step eq "report"} {
  lassign $arguments routed spef sdc
  read_design $routed
  read_timing $spef
  report_figures "After repair"
  log_cmd write_sdc -no_timestamp $sdc
  exit
}

# Figures at the corners of this session
if {$step eq "figures"} {
  lassign $arguments routed spef
  read_design $routed
  read_timing $spef
  report_figures "After repair"
  exit
}

if {$step ne ""} {
  error "unknown ECO_STEP $step"
}

set started [clock seconds]
foreach name {ECO_INPUT LEVEL_SDC RCX_RULES CORNERS FILL_CELLS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "$name is not set"
  }
}
foreach name {ECO_INPUT LEVEL_SDC RCX_RULES} {
  if {![file isfile $::env($name)]} {
    error "$name names no file: $::env($name)"
  }
}

# Input and output
# The final stage reads 5_route.odb, so the input must be a copy made
# before this stage, never its own result.
set input [file normalize $::env(ECO_INPUT)]
set output [file normalize $::env(RESULTS_DIR)/5_route.odb]
set output_sdc [file normalize $::env(RESULTS_DIR)/5_route.sdc]
if {$input eq $output} {
  error "ECO_INPUT is this stage's own output $output"
}
if {[file exists $output]} {
  file stat $input input_stat
  file stat $output output_stat
  if {$input_stat(dev) == $output_stat(dev) && $input_stat(ino) == $output_stat(ino)} {
    error "ECO_INPUT is this stage's own output $output"
  }
}

# A result left from an earlier run would pass to the final stage if this
# one stopped, so it goes first
file delete -force $output $output_sdc

# Steps
set objects $::env(OBJECTS_DIR)
foreach file [glob -nocomplain $objects/5_eco_*.spef $objects/5_eco_*.odb $objects/5_eco.sdc] {
  file delete -force $file
}

# Rounds of repair, each with the corners that it loads and what it repairs.
# One round with every corner serves unless a generated clock is timed
# across corners (ECO_ROUNDS).
set rounds [list [list $::env(CORNERS) {design setup hold}]]
if {[env_var_exists_and_non_empty ECO_ROUNDS]} {
  set rounds $::env(ECO_ROUNDS)
}
# With ECO_ROUTE = whole, each round repairs the placed database of the
# round before, and every signal net is routed again once, after the last
# round. The top's incremental route stopped on DRT-1231 in every try.
set whole [expr {[env_var_exists_and_non_empty ECO_ROUTE] && $::env(ECO_ROUTE) eq "whole"}]
# ECO_CLOCK_TCL changes the clock tree in the first round, so that every
# repair sees the new tree.
set database $input
set number 0
set clock [expr {[env_var_exists_and_non_empty ECO_CLOCK_TCL] ? "clock" : ""}]
foreach round $rounds {
  lassign $round ::session_corners repairs
  set name [expr {[llength $rounds] > 1 ? "5_eco_[incr number]" : "5_eco"}]
  set spef $objects/${name}_before.spef
  session extract $database $spef
  session repair $database $spef $objects/${name}_placed.odb $repairs $clock
  set clock ""
  if {$whole} {
    set database $objects/${name}_placed.odb
    continue
  }
  # The route step removes the wires named by DRT-1231 and leaves a marker
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $objects/${name}_placed.odb.stripped
    if {![catch {session route $objects/${name}_placed.odb $objects/${name}_routed.odb} message]} break
    if {![file exists $objects/${name}_placed.odb.stripped] || $attempt == 4} {
      error $message
    }
    puts "Routing again, try [expr {$attempt + 1}]"
  }
  set database $objects/${name}_routed.odb
}
unset ::session_corners
if {$whole} {
  session route $database $objects/5_eco_routed.odb whole
  set database $objects/5_eco_routed.odb
}
session extract $database $objects/5_eco_after.spef
if {[env_var_exists_and_non_empty ECO_SWAP_MODE]} {
  set ::session_mode $::env(ECO_SWAP_MODE)
  session swap $database $objects/5_eco_after.spef $objects/5_eco_swapped.odb
  unset ::session_mode
  set database $objects/5_eco_swapped.odb
}
session report $database $objects/5_eco_after.spef $objects/5_eco.sdc
if {[env_var_exists_and_non_empty ECO_ROUNDS]} {
  foreach ::session_corners $::env(CORNERS) {
    session figures $database $objects/5_eco_after.spef
  }
  unset ::session_corners
}

# Result
file copy -force $database $output.part
file rename -force $output.part $output
file copy -force $objects/5_eco.sdc $output_sdc.part
file rename -force $output_sdc.part $output_sdc
puts "Repair stage took [expr {[clock seconds] - $started}] s"
