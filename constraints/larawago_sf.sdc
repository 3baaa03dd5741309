# =============================================================================
# larawago_sf.sdc : clocks, modes and port budgets of the top level
# =============================================================================

# Times in ps and loads in fF, as in the kit's Liberty. SIGNOFF_MODE picks
# func or shift, and the flow runs in func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "larawago_sf.sdc: unknown mode '$mode'"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period   943
set scan_period  10000

# Only the mode's own clock exists, and the other clock port is then an
# idle input with the budget of every other port.
if {$mode eq "shift"} {
  set clock scan_clk
  set idle_clock_port clk
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
} else {
  set clock clk
  set idle_clock_port scan_clk
  create_clock -name clk -period $clk_period [get_ports clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Functional mode: the clock mux passes clk.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: the scan flops take D.
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "shift"} {
  # Shift mode: the clock mux passes scan_clk and every clock gate is open.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every scan flop takes SI.
  set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set reset_port [get_ports rst_n]

# budget in ps, inputs, outputs
set func_budgets [list \
  380 [get_ports {req*_valid req*_data[*]}]      [get_ports req*_credit] \
  380 [get_ports rsp*_credit]                    [get_ports {rsp*_valid rsp*_data[*]}] \
  470 [get_ports snp*_credit]                    [get_ports {snp*_valid snp*_data[*]}] \
  420 [get_ports {srp*_valid srp*_data[*]}]      [get_ports srp*_credit] \
  380 [get_ports [list $idle_clock_port rst_n test_mode scan_en scan_in[*]]] [get_ports {scan_out[*]}]]

# The budgets count from the register nearest the mean clock arrival of the
# top's own registers, the banks being macros here. The project's flat check
# of the whole block, where every bank register would count too, names the
# register that the top's own session chose (port_reference_pin), so that
# both time the ports against the same register.
if {[info exists ::port_reference_pin]} {
  set outside [list -clock $clock -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival $clock]
}
if {$mode eq "shift"} {
  set shift_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne $clock} {
      lappend shift_inputs $port
    }
  }
  set_input_delay  {*}$outside -max 2500 $shift_inputs
  set_input_delay  {*}$outside -min 0    $shift_inputs
  set_output_delay {*}$outside -max 2500 [all_outputs]
  set_output_delay {*}$outside -min 0    [all_outputs]
} else {
  foreach {budget inputs outputs} $func_budgets {
    set_input_delay  {*}$outside -max $budget $inputs
    set_input_delay  {*}$outside -min 0       $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0       $outputs
  }
}

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and is released through the two-flop
# synchronizer, so its path to the first stage is bounded by one period of
# the mode's clock. Its budget counts from the mean register arrival like any
# port's, so the bound keeps the first stage's clock latency. Without it the
# bound left 21 ps from the pin to the flop once the tree stood (run top-23).
set_max_delay [expr {$mode eq "shift" ? $scan_period : $clk_period}] -from $reset_port
# The synchronizer takes any arrival of rst_n, so the pin has no hold check.
set_false_path -hold -from $reset_port
