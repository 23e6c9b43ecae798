# Constraints of the top's repair rounds, after the flow's

source [file join [file dirname [info script]] eco_sdc.tcl]

# Scan enable left free in shift
# With scan_en held at 1, OpenSTA passes no clock edge through the kit's
# clock gates, so every register behind a gate is unclocked in this session
# and its hold in shift goes unrepaired, while sign-off times those
# registers. Left free, scan_en times both the scan and the functional input
# of every register.
if {$::signoff && $::shift} {
  unset_case_analysis [get_ports scan_en]
}
