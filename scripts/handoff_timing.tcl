# AXI port timing of the hand-off's functional views, as the chip level sees
# them: etdfe_top as one cell, s_axi_aclk generated on its pin, the
# specification's 800 ps budgets and the integration notes' multicycles.
# Run with sta, HANDOFF naming the hand-off folder, CORNER the view's corner
# and WORK a scratch folder.

foreach name {HANDOFF CORNER WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set handoff $::env(HANDOFF)
set work $::env(WORK)
set corner $::env(CORNER)
file mkdir $work

# Chip-level wrapper with every AXI port and the clock
set ports {core_clk s_axi_aclk}
set declarations {"  input core_clk," "  output s_axi_aclk,"}
set source [open $handoff/etdfe_top.v]
set inside 0
while {[gets $source line] >= 0} {
  if {!$inside} {
    set inside [regexp {^\s*module\s+etdfe_top\M} $line]
    continue
  }
  if {[regexp {^\s*endmodule} $line]} break
  if {![regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(s_axi_\w+)\s*;} $line -> direction range name]} continue
  if {$name eq "s_axi_aclk"} continue
  lappend ports $name
  lappend declarations "  $direction [string trim $range] $name,"
}
close $source
if {[llength $ports] < 10} {
  error "found only [llength $ports] AXI ports in $handoff/etdfe_top.v"
}
set wrapper $work/chip.v
set output [open $wrapper w]
puts $output "module chip ("
puts $output [string trimright [join $declarations \n] ,]
puts $output ");"
puts $output "  etdfe_top u_etdfe ("
puts $output [join [lmap port $ports {format "    .%s(%s)" $port $port}] ",\n"]
puts $output "  );"
puts $output "endmodule"
close $output

set failed 0
read_liberty $handoff/etdfe_top_func_$corner.lib
read_verilog $wrapper
link_design chip

# Constraints of the integration notes
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_generated_clock -name s_axi_aclk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_etdfe/s_axi_aclk]
set_propagated_clock [all_clocks]
set inputs [lmap port [get_ports -filter "direction == input" s_axi_*] {get_full_name $port}]
set outputs [lmap port [get_ports -filter "direction == output" s_axi_*] {get_full_name $port}]
set outputs [lsearch -all -inline -not -exact $outputs s_axi_aclk]
set_input_delay -clock s_axi_aclk -max 800 [get_ports $inputs]
set_input_delay -clock s_axi_aclk -min 0 [get_ports $inputs]
set_output_delay -clock s_axi_aclk -max 800 [get_ports $outputs]
set_output_delay -clock s_axi_aclk -min 0 [get_ports $outputs]
set_multicycle_path -setup 2 -end -from [get_clocks s_axi_aclk] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -end -from [get_clocks s_axi_aclk] -to [get_clocks core_clk]
set_multicycle_path -setup 2 -start -from [get_clocks core_clk] -to [get_clocks s_axi_aclk]
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_clocks s_axi_aclk]

# Worst slack of each side, and every port with a path
foreach group {inputs outputs} {
  set names [set $group]
  set worst {}
  set missing {}
  foreach name $names {
    if {[regexp {^s_axi_a[rw]addr\[[01]\]$} $name] || $name eq "s_axi_aresetn"} continue
    set flag [expr {$group eq "inputs" ? "-from" : "-to"}]
    foreach side {max min} {
      set paths [find_timing_paths $flag [get_ports $name] -path_delay $side]
      if {[llength $paths] == 0} {
        lappend missing "$name ($side)"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack $name]
      }
    }
  }
  foreach side {max min} check {setup hold} {
    if {![dict exists $worst $side]} {
      puts "$corner AXI $group $check: no path"
      set failed 1
      continue
    }
    lassign [dict get $worst $side] slack name
    puts [format "%-7s AXI %-7s %-5s worst slack %8.1f ps at %s" $corner $group $check $slack $name]
    if {$slack < 0} {
      set failed 1
    }
  }
  if {[llength $missing] > 0} {
    puts "$corner AXI $group without a path: [join $missing {, }]"
    set failed 1
  }
}

if {$failed} {
  puts "handoff timing, $corner: FAIL"
  exit 1
}
puts "handoff timing, $corner: pass"
