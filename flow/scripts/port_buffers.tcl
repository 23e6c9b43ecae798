# Buffers on the ports that buffer_ports leaves out

# buffer_ports skips clock ports and ports under case analysis. The clock
# input is left to the tree's root buffer.

set block [ord::get_db_block]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in $::env(UNBUFFERED_PORTS)} continue
  set masters {}
  foreach iterm [$net getITerms] {
    lappend masters [[[$iterm getInst] getMaster] getName]
  }

  # Unused and constant ports do not switch
  if {[llength $masters] == 0 || [lsearch -glob $masters TIE*] >= 0} continue
  if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} continue

  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  incr added
  # insert_buffer crashes naming the buffer itself, so both names are given
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name port_buffer_$added -net_name port_net_$added \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "Port buffers added after buffer_ports: $added"
