# Flat slack figures and worst paths, read by flat_timing.py

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
set_cmd_units -time ns

foreach check $::measure_checks {
  set side [dict get {setup max hold min} $check]

  # Summary
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts "slack $check [ns $worst] [ns $total] [sta::endpoint_violation_count $side] [sta::endpoint_count]"

  # Worst paths, one per endpoint
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $::measure_paths -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] $end]
  }
  foreach item [lrange [lsort -real -index 0 $ends] 0 [expr {$::measure_paths - 1}]] {
    lassign $item slack end
    set clock [get_property $end endpoint_clock]
    puts "path $check $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]\
      [expr {$clock eq "" ? "none" : [get_name $clock]}]"
  }
  report_checks -path_delay $side -group_path_count $::measure_paths -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 4 > $::measure_mode.$::measure_corner.$check.rpt
}
