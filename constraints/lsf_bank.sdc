# =============================================================================
# lsf_bank.sdc : bank timing constraints, func and shift modes
# =============================================================================

# The ASAP7 libraries set the units: ps and fF.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

if {$mode eq "shift"} {
    set clock  scan_clk
    set period 10000
} else {
    set clock  clk
    set period 943
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

if {$mode eq "shift"} {
    # Shift mode: test_mode opens every clock gate.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every scan flop takes SI.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode: clock gates follow their enables.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: scan flops take D.
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views are typical only, so their arcs take 10% each way.
set rams [get_cells -filter "ref_name =~ fakeram*" *]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late  1.10 -cell_delay $rams

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Every bank port is registered on both sides, so each side has half a period,
# except rst_n: it comes from a row register of lsf_reset at the top and
# reaches the synchronous reset of every bank flop with no register between.
# It is given the same half period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set budget  [expr {$period / 2.0}]
set inputs  [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]

set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]
