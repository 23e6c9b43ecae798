# etdfe_top constraints, func and shift modes (times in ps, loads in fF)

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
# The flow's exceptions below would drop arcs from the block's timing views
if {[info exists ::env(WRITING_VIEWS)] && !$signoff} {
  error "etdfe_top views are written in a sign-off mode: set SIGNOFF_MODE to func or shift"
}

# core_clk
set period [expr {$shift ? 10000 : 1000}]
create_clock -name core_clk -period $period [get_ports core_clk]

# axi_clk and s_axi_aclk
set divider_out [get_pins u_divider/u_clock_buffer/Y]
if {$shift} {
  # In shift the mux passes core_clk to axi_regs and to the AXI clock port
  create_generated_clock -name s_axi_aclk -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 [get_ports s_axi_aclk]
} else {
  # axi_clk is defined on the divider's buffer rather than on its register,
  # whose output the tree builder cannot take as a clock root.
  create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 $divider_out
  # The forwarded copy on its port, against which the AXI ports are timed
  create_generated_clock -name s_axi_aclk -source $divider_out -master_clock axi_clk \
    -divide_by 1 [get_ports s_axi_aclk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# test_mode selects core_clk for axi_regs in shift and axi_clk otherwise, so
# that one clock reaches them in each mode.
set_case_analysis $shift [get_ports test_mode]
# The constant select does not stop OpenSTA from passing the other clock
# through the mux's AO22, whose arcs have no condition on it, so the arc of
# the unselected input is cut.
set mux [get_cells u_clock_mux/u_mux]
if {$shift} {
  set_disable_timing -from B1 -to Y $mux
} else {
  set_disable_timing -from A1 -to Y $mux
}
# Sign-off holds scan_en at its value in each mode. The flow leaves it free, so
# that shift paths get their hold repair in the same run.
if {$signoff} {
  set_case_analysis $shift [get_ports scan_en]
}

# Drivers and loads. The block's timing views are written without drivers
# (WRITING_VIEWS), because write_timing_model would count the driving cell
# into every arc.
if {![info exists ::env(WRITING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [ports_named inputs {ch* s_axi_* core_rst_n test_mode scan_*}]
}
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clock arrival at the registers; the AXI
# ports count from the forwarded clock at its port
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival s_axi_aclk]
set axi_in [ports_named inputs {s_axi_aw* s_axi_ar[av]* s_axi_w* s_axi_bready s_axi_rready}]
set axi_out [ports_named outputs {s_axi_awready s_axi_arready s_axi_wready s_axi_b* s_axi_r*}]
set test_in [ports_named inputs {test_mode scan_en scan_in*}]
set test_out [ports_named outputs {scan_out*}]

if {$shift} {
  # Shift, 40% of the period outside on every port
  budget_in $core [concat [ports_named inputs {ch*}] $test_in] [expr {0.4 * $period}]
  budget_out $core [concat [ports_named outputs {ch*}] $test_out] [expr {0.4 * $period}]
  budget_in $axi $axi_in [expr {0.4 * $period}]
  budget_out $axi $axi_out [expr {0.4 * $period}]
} else {
  # Samples in (west) and out (east)
  budget_in $core [ports_named inputs {ch*_in_*}] 400
  budget_out $core [ports_named outputs {ch*_out_*}] 450

  # Supply target out (north) and observation in (south)
  budget_out $core [ports_named outputs {ch*_env_*}] 500
  budget_in $core [ports_named inputs {ch*_obs_*}] 500

  # AXI4-Lite (south)
  budget_in $axi $axi_in 800
  budget_out $axi $axi_out 800

  # Scan ports, 40% of the period
  budget_out $core $test_out [expr {0.4 * $period}]
  budget_in $core $test_in [expr {0.4 * $period}]
  if {!$signoff} {
    # The flow times both modes in one run with the test inputs left free.
    # They change only in shift, whose 10 ns cycle sign-off times in its own
    # mode, so their setup is cut here, where the functional cycle would make
    # the flow rebuffer the fanout of scan_en for 1 ns. Hold stays, for the
    # shift paths' repair. Sign-off holds them constant in func.
    set_false_path -setup -from $test_in

    # The flow loads the slow and fast corners in one session, where OpenSTA
    # gives axi_clk and s_axi_aclk the slow corner's latency up to the
    # divider at the fast corner too. Hold at the AXI ports then reads about
    # 300 ps too pessimistic at the outputs (-270 ps at s_axi_rvalid, +100.6
    # ps with the fast corner alone, run layout-2), and on paths from core_clk
    # into axi_clk about 100 ps too pessimistic (15 hold buffers on scan_in[31]
    # left +129.7 ps with the fast corner alone, run layout-3). The hold
    # repair spends thousands of buffers on such paths, so their hold is cut
    # in the flow only. Sign-off times them one corner at a time, and the
    # post-route repair stage mends their hold in a session of the fast
    # corner alone.
    set_false_path -hold -from $axi_in
    set_false_path -hold -to $axi_out
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  }
}

# Asynchronous resets
# Both pins only clear the first stage of their synchronizer in reset_ctrl. The
# assertion is asynchronous, so the hold check is cut, and the release is bound
# to one core cycle.
set resets [get_ports {core_rst_n s_axi_aresetn}]
set_input_delay -clock core_clk 0 $resets
set_max_delay -ignore_clock_latency -from $resets 1000
set_false_path -hold -from $resets
