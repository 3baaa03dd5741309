# =============================================================================
# stage.tcl : one OpenROAD stage of a block
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/place.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

proc stage_floorplan {} {
    global flow
    read_verilog [flow_path synth.v]
    link_design $flow(design)
    flow_read_sdc
    flow_check_constraints
    source flow/$flow(block)/floorplan.tcl
    flow_save floorplan
}

# ---------------------------------------------------------------------------
# Macros, pins and taps
# ---------------------------------------------------------------------------

proc stage_macros {} {
    global flow
    flow_load floorplan
    source flow/$flow(block)/macros.tcl
    flow_check_macros $flow(orientations)
    flow_save macros
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

proc stage_pdn {} {
    global flow
    flow_load macros
    source flow/$flow(block)/pdn.tcl
    flow_check_supply
    flow_save pdn
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

proc stage_scan {} {
    global flow
    flow_load pdn
    scan_swap $flow(scan_enable)
    scan_gate_enable $flow(test_mode) $flow(scan_enable) $::kit(or2)
    if {[info exists flow(scan_tree)]} {
        lassign $flow(scan_tree) cell fanout
        foreach net [list [[scan_port_net $flow(scan_enable)] getName] scan_test_enable] {
            scan_buffer_tree $net $cell $fanout
        }
    }
    global_connect
    scan_check
    flow_save scan
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

proc stage_gplace {} {
    global flow
    flow_load scan
    kit_dont_use
    set options {}
    if {$flow(routability)} { lappend options -routability_driven }
    global_placement -density $flow(density) -timing_driven {*}$options \
        -pad_left 1 -pad_right 1
    global_connect
    estimate_parasitics -placement
    flow_report_summary gplace
    flow_check_constraints
    flow_check_macros $flow(orientations)
    flow_check_supply 0
    flow_save gplace
}

# ---------------------------------------------------------------------------
# Repair and detailed placement
# ---------------------------------------------------------------------------

proc stage_place {} {
    global flow
    flow_load gplace
    kit_dont_use
    estimate_parasitics -placement
    repair_design
    foreach tie [list $::kit(tie_lo) $::kit(tie_hi)] {
        repair_tie_fanout -separation 5 [lindex $tie 0]/[lindex $tie 1]
    }
    estimate_parasitics -placement
    repair_timing -setup -repair_tns $flow(repair_tns)
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    flow_report_summary placed
    flow_check_constraints
    flow_check_macros $flow(orientations)
    flow_check_supply
    flow_save placed
}

# ---------------------------------------------------------------------------
# Placed timing
# ---------------------------------------------------------------------------

proc stage_timing {} {
    global flow
    flow_load placed
    estimate_parasitics -placement
    flow_report_summary timing
    flow_report_paths [flow_path reports/placed_paths.rpt] 20
    flow_report_picture [flow_path placed.png]
    flow_report_congestion [flow_path reports/placed_congestion.rpt]
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

set flow(block) $::env(FLOW_BLOCK)
set flow(stage) $::env(FLOW_STAGE)
set flow(out)   $::env(FLOW_OUT)
source flow/$flow(block)/setup.tcl

set_thread_count $::env(NUM_CORES)
kit_read $flow(macros) $flow(corners)
file mkdir $flow(out)/reports

if {[info commands stage_$flow(stage)] eq ""} {
    flow_fail "unknown stage $flow(stage)"
}
stage_$flow(stage)
