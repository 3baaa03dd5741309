# =============================================================================
# stage.tcl : one OpenROAD stage of a block
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/place.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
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
    if {[info exists flow(place_script)]} { source $flow(place_script) }
    set options {}
    if {$flow(routability)} { lappend options -routability_driven }
    if {[info exists flow(gplace_options)]} { lappend options {*}$flow(gplace_options) }
    global_placement -density $flow(density) -timing_driven {*}$options \
        -pad_left 1 -pad_right 1
    if {[info commands place_release] ne ""} { place_release }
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

    # Global placement can leave a few cells in the middle of a macro, further
    # from a free row than the detailed placer's default window.
    if {[catch {detailed_placement} message]} {
        puts "place: $message, again with a 70 um window"
        detailed_placement -max_displacement 70
    }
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
# Scan chains and port buffers
# ---------------------------------------------------------------------------

proc stage_stitch {} {
    global flow
    flow_load placed
    kit_dont_use
    set direction [expr {[info exists flow(scan_direction)] ? $flow(scan_direction) : "horizontal"}]
    scan_stitch [scan_serpentine $flow(scan_band) $direction] $flow(scan_chains) $flow(scan_in) $flow(scan_out)
    buffer_ports
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    repair_design
    detailed_placement
    global_connect
    scan_trace $flow(scan_chains) $flow(scan_in) $flow(scan_out) [flow_path reports/stitched_chains.rpt]
    flow_report_summary stitched
    flow_check_constraints
    flow_check_supply
    flow_save stitched
}

# ---------------------------------------------------------------------------
# Clock tree and repair at every corner
# ---------------------------------------------------------------------------

# Reports, checks and saves a stage from the clock tree on, at every loaded
# corner. The clock report of the stage is named stage_label.rpt.
proc stage_close {stage label} {
    global flow
    clock_report clk $flow(loaded_corners) [flow_path reports/${stage}_$label.rpt]
    scan_trace $flow(scan_chains) $flow(scan_in) $flow(scan_out) [flow_path reports/${stage}_chains.rpt]
    flow_report_summary $stage
    flow_report_corners $stage $flow(loaded_corners)
    flow_report_paths [flow_path reports/${stage}_paths.rpt] 20
    flow_check_constraints
    flow_check_supply
    flow_save $stage
}

proc stage_clock {} {
    global flow
    flow_load stitched
    kit_dont_use
    source flow/$flow(block)/clock.tcl
    clock_report clk $flow(loaded_corners) [flow_path reports/clock_tree.rpt]

    repair_design
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $flow(setup_margin) -repair_tns $flow(repair_tns)
    repair_timing -hold -hold_margin $flow(hold_margin)
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
    estimate_parasitics -placement

    stage_close clock repaired
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

proc stage_groute {} {
    global flow
    set ::clock_tree_built 1
    flow_load clock
    kit_dont_use

    # Without -allow_congestion the router stops with an error on overflow.
    # Under congestion the router drops a net's non-default rule and starts
    # its iterations again (GRT-0273), and the detailed router then has to
    # fit the wide wire in guides of one track, so such nets are listed.
    # A block may accept a few overflowing edges after a set number of
    # iterations (see its setup for why), and the detailed router must then
    # clear them.
    set iterations [expr {[info exists flow(groute_iterations)] ? $flow(groute_iterations) : 50}]
    set accepted   [expr {[info exists flow(groute_overflow)] ? $flow(groute_overflow) : 0}]
    set route [list global_route -congestion_iterations $iterations -verbose {*}[groute_options] \
        -congestion_report_file [flow_path reports/groute_congestion.rpt]]
    if {$accepted > 0 && "-allow_congestion" ni $route} { lappend route -allow_congestion }
    if {[catch {tee -variable log $route} message]} {
        flow_fail "global route: $message"
    }
    set overflow 0
    if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> total]} {
        set overflow $total
    } elseif {$accepted > 0} {
        flow_fail "global route: no overflow total in the router's report"
    }
    if {$overflow > $accepted} { flow_fail "global route: overflow $overflow over the $accepted accepted" }
    puts "groute: overflow $overflow (at most $accepted accepted)"
    set dropped [regexp -all -inline -line {GRT-0273\].*net: (\S+)} $log]
    puts "groute: [expr {[llength $dropped] / 2}] nets lost their non-default rule"
    foreach {line net} $dropped { puts "groute: rule dropped on $net" }
    estimate_parasitics -global_routing
    flow_report_corners groute_routed $flow(loaded_corners)
    if {[info exists flow(groute_script)]} { source $flow(groute_script) }

    # The resizer reroutes the nets that it changes. Only the legalization
    # runs between the incremental route's marks, since repair inside them
    # once left an edge with a negative usage (GRT-0228, run top-24).
    if {[info exists flow(slew_margin)]} {
        repair_design -slew_margin $flow(slew_margin) -cap_margin $flow(slew_margin)
    } else {
        repair_design
    }
    groute_legalize
    repair_timing -setup -setup_margin $flow(setup_margin) -repair_tns $flow(repair_tns)

    # Each delay that the hold repair tries here reroutes its net, so a block
    # may leave small misses to the eco stage's repair on the extraction and
    # repair here only below a floor.
    set hold [eco_worst_slack min]
    if {![info exists flow(groute_hold_floor)] || $hold < $flow(groute_hold_floor)} {
        repair_timing -hold -hold_margin $flow(hold_margin)
    } else {
        puts [format "groute: worst hold %.1f ps, left to the eco stage (floor %s ps)" $hold $flow(groute_hold_floor)]
    }
    groute_legalize
    check_placement -verbose
    global_connect
    estimate_parasitics -global_routing

    stage_close groute clock
}

# Every call of the router sets its options afresh, so each incremental mark
# repeats the block's options. Without them the nets rerouted after
# legalization lost the resistance weighting, and setup fell from -21 to
# -534 ps (run top-27).
proc groute_options {} {
    return [expr {[info exists ::flow(groute_options)] ? $::flow(groute_options) : {}}]
}

proc groute_legalize {} {
    global_route -start_incremental {*}[groute_options]
    detailed_placement
    global_route -end_incremental {*}[groute_options] \
        -congestion_report_file [flow_path reports/groute_congestion_incremental.rpt]
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

proc stage_route {} {
    global flow
    set ::clock_tree_built 1
    flow_load groute
    set markers [flow_path reports/route_markers.rpt]

    # This OpenROAD takes the router's layers from set_routing_layers alone
    # (DRT-0509), so the global router's zero-capacity layer is dropped here.
    set_routing_layers -signal $flow(min_layer)-$flow(max_layer) \
        -clock $flow(clock_layer)-$flow(max_layer)
    if {[info exists flow(route_script)]} { source $flow(route_script) }
    detailed_route -droute_end_iter $flow(route_iterations) -output_drc $markers -verbose 1
    flow_report_markers $markers
    flow_save routed
}

# ---------------------------------------------------------------------------
# Fill and extraction
# ---------------------------------------------------------------------------

proc stage_filled {} {
    global flow
    set ::clock_tree_built 1
    flow_load routed
    filler_placement $::kit(fill)
    global_connect
    check_placement -verbose
    flow_check_supply

    # The router's patches are dropped by extraction, so the database is
    # saved first.
    flow_save filled

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [kit_rcx_rules]
    write_spef [flow_path filled.spef]
}

# ---------------------------------------------------------------------------
# Hold repair on the extracted layout
# ---------------------------------------------------------------------------

# One read for all corners left FF hold a few ps away from sign-off's, so
# each loaded corner reads the file for itself.
proc eco_read_spef {file} {
    global flow
    if {[llength $flow(loaded_corners)] > 1} {
        foreach corner $flow(loaded_corners) {
            read_spef -corner [string tolower $corner] $file
        }
    } else {
        read_spef $file
    }
}

# Worst slack in ps over the loaded corners, of setup (max) or hold (min)
proc eco_worst_slack {side} {
    set worst 1.0
    foreach corner $::flow(loaded_corners) {
        set slack [sta::worst_slack_scene [sta::find_scene [string tolower $corner]] $side]
        set worst [expr {min($worst, $slack)}]
    }
    return [expr {$worst * 1e12}]
}

# Signal nets and their pins, so that the nets that the repair changed can be
# found afterwards
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc eco_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc eco_slew_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The next stronger drive of a combinational cell in its family and
# threshold flavor, or nothing. Sequential cells keep their drive.
proc eco_next_drive {master} {
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive fast flavor]} { return "" }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} { return "" }
    set best ""
    set best_key ""
    set key [expr {$drive * 2 + ($fast eq "f")}]
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> b d f v]} continue
            if {$b ne $base || $v ne $flavor} continue
            set k [expr {$d * 2 + ($f eq "f")}]
            if {$k <= $key || ($best_key ne "" && $k >= $best_key)} continue
            set barred 0
            foreach pattern $::kit(dont_use) {
                if {[string match $pattern $name]} { set barred 1 }
            }
            if {$barred} continue
            set best $name
            set best_key $k
        }
    }
    return $best
}

# The resizer models every wire with one layer, so nets routed on lower
# layers can keep slew misses that only the extraction shows. The drivers
# of the nets that still miss the limit after the repair move one drive up,
# at most the given number of times, judged on the extracted parasitics.
# On t39's filled database (probes) this took the repair's 47 misses to 33
# with the top's M7 model, and its 13 to 2 with an M3 model.
proc eco_slew_upsize {passes} {
    set total 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        tee -quiet -variable report {report_check_types -max_slew -violators}
        set drivers [dict create]
        foreach line [split $report \n] {
            if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            }
            foreach d $driver {
                set inst [sta::sta_to_db_inst [$d instance]]
                if {$inst ne "NULL"} { dict set drivers [$inst getName] $inst }
            }
        }
        set changed 0
        dict for {name inst} $drivers {
            set bigger [eco_next_drive [[$inst getMaster] getName]]
            if {$bigger eq ""} continue
            $inst swapMaster [[ord::get_db] findMaster $bigger]
            incr changed
        }
        puts "eco: slew pass $pass, [dict size $drivers] drivers of misses, $changed given a stronger drive, [eco_slew_misses] misses"
        incr total $changed
        if {!$changed} break
    }
    return $total
}

# Nets of every instance within the given distance of a pin, whose wires are
# taken up so that the router may route that pin afresh
proc eco_nets_near {pin distance} {
    set block [ord::get_db_block]
    set name  [file dirname $pin]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { flow_fail "eco route: no instance $name near the pin without access" }
    set box [$inst getBBox]
    set nets {}
    foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $distance || [$near xMin] > [$box xMax] + $distance
                || [$near yMax] < [$box yMin] - $distance || [$near yMin] > [$box yMax] + $distance} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets $net }
        }
    }
    return [lsort -unique $nets]
}

# Signal nets named by the router's markers, with every net of a named
# instance
proc eco_marker_nets {file} {
    set block [ord::get_db_block]
    set nets {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets $net }
            } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets $net }
                }
            }
        }
    }
    close $in
    return [lsort -unique $nets]
}

# The eco stage's detailed route. A pin that the router finds without an
# access point stops it (DRT-1231). In run top-28 that was the SI pin of a
# link buffer flop whose own net was not touched, and the same repair placed
# no new cell within 2 um of it. The wires of every net within 2 um of the
# pin are taken up and the route is run again, up to three times.
proc eco_route {markers} {
    global flow
    for {set attempt 1} {1} {incr attempt} {
        set route [list detailed_route -droute_end_iter $flow(route_iterations) -output_drc $markers -verbose 1]
        set failed [catch {tee -variable log $route} message]
        if {!$failed} return
        if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
            flow_fail "eco route: $message"
        }
        # The router names the instance as the database does, brackets
        # escaped, which t37's first attempt lost by taking the escapes out.
        set nets [eco_nets_near $pin [place_dbu 2.0]]
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: route attempt $attempt stopped at $pin, [llength $nets] nets near it routed again"
    }
}

# The given nets lose their wires and the eco route runs again
proc eco_route_again {nets markers} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    eco_route $markers
}

proc stage_eco {} {
    global flow
    set ::clock_tree_built 1
    flow_load filled [flow_path filled.spef]
    kit_dont_use
    flow_report_corners eco_extracted $flow(loaded_corners)

    # A block may name ports that func mode holds constant but whose nets
    # sign-off still holds to the slew limit. Their case analysis is lifted
    # while slew is counted and repaired.
    set controls {}
    if {[info exists flow(slew_controls)]} { set controls [get_ports $flow(slew_controls)] }
    set worst [eco_worst_slack min]
    if {[llength $controls]} { unset_case_analysis $controls }
    set slews [eco_slew_misses]
    puts [format "eco: worst hold %.1f ps, repair below %s ps" $worst $flow(eco_hold_margin)]
    puts "eco: $slews slew and capacitance misses"

    # A block may ask for setup to be repaired here on the extraction, by
    # sizing and buffering, where the final stage's threshold swaps have no
    # faster cell left (run t39: two endpoints at +0.1 ps, all of their
    # cells already SLVT, read -0.8 ps at sign-off).
    set setup_target [expr {[info exists flow(eco_setup_repair)] ? $flow(eco_setup_repair) : -1e9}]
    set setup [eco_worst_slack max]
    puts [format "eco: worst setup %.1f ps, repair below %s ps" $setup \
        [expr {$setup_target > -1e9 ? $setup_target : "none"}]]
    if {$worst >= $flow(eco_hold_margin) && !$slews && $setup >= $setup_target} {
        if {[llength $controls]} { set_case_analysis 0 $controls }
        flow_save eco
        file copy -force [flow_path filled.spef] [flow_path eco.spef]
        return
    }

    set block [ord::get_db_block]
    set nets_before    [eco_net_pins]
    set masters_before [eco_masters]
    remove_fillers
    global_route -start_incremental {*}[groute_options]

    # The global route's estimate put a way select net of 98 loads at a slew
    # under the limit that extraction read over it (run bank-12), so slew is
    # repaired again on the extracted parasitics of the unchanged nets.
    if {$slews} {
        if {[info exists flow(eco_slew_rc_layer)]} { set_wire_rc -signal -layer $flow(eco_slew_rc_layer) }
        repair_design -slew_margin $flow(eco_slew_margin) -cap_margin $flow(eco_slew_margin)
        if {[info exists flow(eco_slew_rc_layer)]} { set_wire_rc -signal -layer $flow(signal_rc_layer) }
        puts "eco: [eco_slew_misses] slew and capacitance misses after repair"
        if {[eco_slew_misses]} { eco_slew_upsize 3 }
    }
    if {[llength $controls]} { set_case_analysis 0 $controls }
    if {$setup < $setup_target} {
        repair_timing -setup -setup_margin $setup_target -repair_tns 100
        puts [format "eco: worst setup %.1f ps after repair" [eco_worst_slack max]]
    }
    if {$worst < $flow(eco_hold_margin) || $setup < $setup_target} {
        repair_timing -hold -hold_margin $flow(eco_hold_margin)
    }

    # Only new and resized cells may move in legalization.
    set masters_after [eco_masters]
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]
                || [dict get $masters_before $name] ne [dict get $masters_after $name]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed, and every net of a changed cell, lose their
    # detailed wires and are routed again.
    set nets_after [eco_net_pins]
    set touched [dict create]
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
    global_route -end_incremental {*}[groute_options] \
        -congestion_report_file [flow_path reports/eco_congestion.rpt]

    set markers [flow_path reports/eco_markers.rpt]
    set_routing_layers -signal $flow(min_layer)-$flow(max_layer) \
        -clock $flow(clock_layer)-$flow(max_layer)
    eco_route $markers

    # Markers that the router cannot clear stay through its remaining passes:
    # 168 from the 7th pass to the 64th in run t37, shorts and via spacing.
    # The nets that they name lose their wires and are routed again, at most
    # twice. On t37's eco database one round took the 168 markers to 2.
    for {set round 1} {$round <= 2 && [flow_report_markers $markers] > 0} {incr round} {
        set nets [eco_marker_nets $markers]
        puts "eco: round $round, [llength $nets] nets named by markers routed again"
        eco_route_again $nets $markers
    }
    # A block may name a script that checks and mends the routed ECO
    # further, with the router's markers file at hand.
    if {[info exists flow(eco_route_script)]} { source $flow(eco_route_script) }
    flow_report_markers $markers

    filler_placement $::kit(fill)
    global_connect
    check_placement -verbose
    flow_check_supply
    flow_save eco

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [kit_rcx_rules]
    write_spef [flow_path eco.spef]
}

# ---------------------------------------------------------------------------
# Threshold-voltage ECO and final views
# ---------------------------------------------------------------------------

# Cells on the paths under the margin move one threshold flavor faster
# (R to L, L to SL) in each pass. The flavors share footprint and pins, so
# the routing stands as it is and the extraction stays valid. No swap takes
# the SLVT share, as the stage summary counts it, over the block's limit.
proc eco_vt_swap {margin_ps} {
    set db     [ord::get_db]
    set counts [flow_cell_counts]
    set cells  [dict get $counts cells]
    set slvt   [dict get $counts SL]
    set slvt_cap [expr {int($::flow(slvt_limit) * $cells)}]

    set swaps 0
    set held  0
    for {set pass 0} {$pass < 12} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
        if {![llength $ends]} break
        set worst [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
        set changed 0
        set seen [dict create]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set name [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base flavor]} continue
                set faster [$db findMaster ${base}[expr {$flavor eq "R" ? "L" : "SL"}]]
                if {$faster eq "NULL"} continue
                if {$flavor eq "L" && $slvt >= $slvt_cap} {
                    incr held
                    continue
                }
                $inst swapMaster $faster
                if {$flavor eq "L"} { incr slvt }
                incr changed
            }
        }
        puts "eco: pass $pass, [llength $ends] endpoints under $margin_ps ps, worst $worst ps, $changed cells swapped"
        incr swaps $changed
        if {!$changed} break
    }
    puts [format "eco: %d threshold swaps, %d held at the SLVT limit, SLVT %.1f%% of %d cells" \
        $swaps $held [expr {100.0 * $slvt / $cells}] $cells]
}

proc stage_final {} {
    global flow
    set ::clock_tree_built 1
    flow_load eco [flow_path eco.spef]
    if {[info exists flow(eco_setup_margin)]} {
        eco_vt_swap $flow(eco_setup_margin)
    }

    scan_trace $flow(scan_chains) $flow(scan_in) $flow(scan_out) [flow_path reports/final_chains.rpt]
    write_def [flow_path final.def]
    write_verilog [flow_path final.v]
    file copy -force [flow_path eco.spef] [flow_path final.spef]
    flow_save final

    clock_report clk $flow(loaded_corners) [flow_path reports/final_clock.rpt]
    flow_report_summary final
    flow_report_corners final $flow(loaded_corners)
    flow_report_paths [flow_path reports/final_paths.rpt] 20
    flow_report_picture [flow_path final.png]

    # Hold kept for flat timing
    if {[info exists flow(hold_final)]} {
        set short {}
        foreach corner $flow(loaded_corners) {
            set scene [sta::find_scene [string tolower $corner]]
            set slack [expr {[sta::worst_slack_scene $scene min] * 1e12}]
            puts [format "hold: %s worst %.1f ps, at least %s ps" $corner $slack $flow(hold_final)]
            if {$slack < $flow(hold_final)} { lappend short $corner }
        }
        if {[llength $short]} {
            flow_fail "hold under $flow(hold_final) ps at [join $short {, }] after extraction"
        }
    }
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

set flow(block) $::env(FLOW_BLOCK)
set flow(stage) $::env(FLOW_STAGE)
set flow(out)   $::env(FLOW_OUT)
source flow/$flow(block)/setup.tcl

# From the clock tree on, a block may load more corners than it placed with.
set flow(loaded_corners) $flow(corners)
if {$flow(stage) in {clock groute route filled eco final} && [info exists flow(clock_corners)]} {
    set flow(loaded_corners) $flow(clock_corners)
}

set_thread_count $::env(NUM_CORES)
kit_read $flow(macros) $flow(loaded_corners)
file mkdir $flow(out)/reports

if {[info commands stage_$flow(stage)] eq ""} {
    flow_fail "unknown stage $flow(stage)"
}
stage_$flow(stage)
