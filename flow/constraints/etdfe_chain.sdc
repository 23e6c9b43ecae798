# etdfe_chain constraints, func and shift modes (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

proc ports_named {direction patterns} {
  set found {}
  foreach port [all_$direction] {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $port]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

proc budget_in {clock ports delay} {
  set_input_delay {*}$clock -max $delay $ports
  set_input_delay {*}$clock -min 0 $ports
}

proc budget_out {clock ports delay} {
  set_output_delay {*}$clock -max $delay $ports
  set_output_delay {*}$clock -min 0 $ports
}

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
set shift [expr {$mode eq "shift"}]

# core_clk
set period [expr {$shift ? 10000 : 1000}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test controls
# Sign-off holds test_mode and scan_en at their value in each mode. The flow
# leaves both free, so that shift paths get their hold repair in the same run.
if {$signoff} {
  set_case_analysis $shift [get_ports test_mode]
  set_case_analysis $shift [get_ports scan_en]
}

# Drivers and loads, as the top's buffers present them. The block's timing
# views are written without drivers (WRITING_VIEWS), because write_timing_model
# would count the driving cell into every arc.
set data_in [ports_named inputs {in_* obs_* cfg_* mem_* rst_n}]
set data_out [ports_named outputs {out_* env_* mem_*}]
set test_in [ports_named inputs {test_mode scan_en scan_in*}]
set test_out [ports_named outputs {scan_out*}]
if {![info exists ::env(WRITING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $data_in $test_in]
}
set_load 5 [all_outputs]

# Derates, 10% on the SRAMs, which have only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -late 1.10 -cell_check $srams

# Port budgets, counted from the mean clock arrival at the registers. Every
# input and output is registered at the partition's edge, and the budget
# outside is what the top needs to reach it from its own register or port.
set core [at_mean_arrival core_clk]

if {$shift} {
  # Shift, 40% of the period outside on every port
  budget_in $core [concat $data_in $test_in] [expr {0.4 * $period}]
  budget_out $core [concat $data_out $test_out] [expr {0.4 * $period}]
} else {
  # Samples in, from the west ports
  budget_in $core [ports_named inputs {in_*}] 700

  # Observation in, which crosses the die from the south ports
  budget_in $core [ports_named inputs {obs_*}] 750

  # Settings from axi_regs, and the engine port
  budget_in $core [ports_named inputs {cfg_* mem_*}] 600
  budget_out $core [ports_named outputs {mem_*}] 600

  # Reset from the top's reset controller. Outside there is one register and
  # its wire to the pin, which the top met with 165 ps to spare (signoff-3).
  # Inside, the reset fans out across the block to the clock gates' enables,
  # which are checked at the gates' own clock pins about 100 ps ahead of the
  # mean arrival, so the block keeps 650 ps.
  budget_in $core [get_ports rst_n] 350

  # Predistorted samples out, to the east ports
  budget_out $core [ports_named outputs {out_*}] 750

  # Supply target out, which crosses the die to the north ports
  budget_out $core [ports_named outputs {env_*}] 750

  # Scan ports, 40% of the period as at the top
  budget_in $core $test_in [expr {0.4 * $period}]
  budget_out $core $test_out [expr {0.4 * $period}]
}
