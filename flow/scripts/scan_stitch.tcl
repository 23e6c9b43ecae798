# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Clock root of a register, traced back through buffers, inverters and clock
# gates. A port or any other cell (the clock mux) names the domain.
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Scan flops by clock domain
set domains [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  incr total
}

# Chains shared out by size, at least one a domain
set chains $::env(SCAN_CHAINS)
set share [dict create]
set given 0
dict for {domain flops} $domains {
  set count [expr {max(1, int(double([llength $flops]) * $chains / $total))}]
  dict set share $domain $count
  incr given $count
}
while {$given < $chains} {
  set longest ""
  set most 0
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $share $domain]}]
    if {$length > $most} {
      set most $length
      set longest $domain
    }
  }
  dict incr share $longest
  incr given
}
if {$given != $chains} {
  error "scan_stitch: [dict size $domains] clock domains for $chains chains"
}

# Serpentine order through horizontal strips, then equal cuts
proc location_key {inst strip} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}
proc key_compare {a b} {
  foreach u [lindex $a 0] v [lindex $b 0] {
    if {$u < $v} { return -1 }
    if {$u > $v} { return 1 }
  }
  return 0
}

set strip [ord::microns_to_dbu $::env(SCAN_STRIP)]
set paired {}
set chain $::env(SCAN_FIRST)
dict for {domain flops} $domains {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [location_key $inst $strip] $inst]
  }
  set ordered {}
  foreach pair [lsort -command key_compare $keyed] {
    lappend ordered [lindex $pair 1]
  }

  # A synchronizer's second stage is followed by its third, so that it feeds
  # nothing but the third
  foreach {first second} $::env(SCAN_ADJACENT) {
    set leading ""
    set next ""
    foreach inst $ordered {
      if {[string match $first [$inst getName]]} {
        set leading $inst
      } elseif {[string match $second [$inst getName]]} {
        set next $inst
      }
    }
    if {$leading eq "" && $next eq ""} continue
    if {$leading eq "" || $next eq ""} {
      error "scan_stitch: flops $first and $second are not both in $domain"
    }
    set ordered [lsearch -all -inline -not -exact $ordered $next]
    set ordered [linsert $ordered [expr {[lsearch -exact $ordered $leading] + 1}] $next]
    lappend paired $first
  }

  set pieces [dict get $share $domain]
  set length [llength $ordered]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set start [expr {$piece * $length / $pieces}]
    set end [expr {($piece + 1) * $length / $pieces - 1}]
    set members [lrange $ordered $start $end]

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      error "scan_stitch: no port scan_in\[$chain\]"
    }
    set previous [$scan_in getNet]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Chain output, in place of the constant that synthesis left on the port.
    # The port keeps its buffer where it has one, and gets one where placement
    # had removed it and left the tie on the port.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers [$out_net getITerms]
    if {[llength $drivers] != 1} {
      error "scan_stitch: scan_out\[$chain\] has [llength $drivers] cells on it"
    }
    set driver [[lindex $drivers 0] getInst]
    set kind [[$driver getMaster] getName]
    if {[string match TIE* $kind]} {
      lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found x y
      odb::dbInst_destroy $driver
      set driver [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER_CELL)] scan_out_buffer_$chain]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      [$driver findITerm Y] connect $out_net
      [$driver findITerm A] connect $previous
    } elseif {[string match BUF* $kind]} {
      set constant [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $previous
      foreach iterm [$constant getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          error "scan_stitch: constant of scan_out\[$chain\] also reaches [[$iterm getInst] getName]"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $constant
    } else {
      error "scan_stitch: scan_out\[$chain\] is driven by $kind"
    }

    puts "Scan chain $chain: [llength $members] flops of $domain"
    incr chain
  }
}

foreach {first second} $::env(SCAN_ADJACENT) {
  if {$first ni $paired} {
    error "scan_stitch: no flops $first and $second to pair"
  }
}

