# =============================================================================
# report.tcl : stage summaries, paths, congestion and pictures
# =============================================================================

# Standard cells by kind and Vt, with macros, taps and fill apart
proc flow_cell_counts {} {
    set counts [dict create cells 0 macros 0 taps 0 fill 0 flops 0 gates 0 L 0 R 0 SL 0 area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} { dict incr counts macros; continue }
        if {[$master getType] eq "CORE_WELLTAP"} { dict incr counts taps; continue }
        if {[$master getType] eq "CORE_SPACER"} { dict incr counts fill; continue }
        if {![string match CORE* [$master getType]]} continue
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + \
            [place_microns [$master getWidth]] * [place_microns [$master getHeight]]}]
        if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
        if {[string match ICG* $name]} { dict incr counts gates }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
    }
    return $counts
}

proc flow_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[place_microns [$core dx]] * [place_microns [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match CORE* [$master getType]]} continue
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + [place_microns [$master getWidth]] * [place_microns [$master getHeight]]}]
    }
    return [list $core_area $used [expr {$used / $core_area}]]
}

proc flow_report_summary {stage} {
    set counts [flow_cell_counts]
    lassign [flow_utilization] core_area used utilization
    set die [[ord::get_db_block] getDieArea]
    set core [[ord::get_db_block] getCoreArea]
    set lines {}
    lappend lines [format "%-22s %s" stage $stage]
    lappend lines [format "%-22s %.2f x %.2f um" die [place_microns [$die dx]] [place_microns [$die dy]]]
    lappend lines [format "%-22s %.2f x %.2f um" core [place_microns [$core dx]] [place_microns [$core dy]]]
    lappend lines [format "%-22s %.1f %%" utilization [expr {100 * $utilization}]]
    lappend lines [format "%-22s %.1f um2" cell_area [dict get $counts area]]
    foreach key {cells flops gates taps fill macros} {
        lappend lines [format "%-22s %d" $key [dict get $counts $key]]
    }
    set cells [expr {max(1, [dict get $counts cells])}]
    foreach vt {L R SL} {
        lappend lines [format "%-22s %.1f %%" ${vt}VT_share [expr {100.0 * [dict get $counts $vt] / $cells}]]
    }
    lappend lines [format "%-22s %.3f ns" setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]]
    lappend lines [format "%-22s %.3f ns" setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    lappend lines [format "%-22s %.3f ns" hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]]
    set text [join $lines \n]
    puts $text
    set file [open [flow_path reports/${stage}_summary.rpt] w]
    puts $file $text
    close $file
}

proc flow_report_paths {file count} {
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
}

# A global route on the placed cells gives the congestion estimate.
proc flow_report_congestion {file} {
    tee -quiet -variable log \
        [list global_route -allow_congestion -congestion_iterations 2 -verbose \
            -congestion_report_file $file.markers]
    set out [open $file w]
    puts $out $log
    close $out
    set table [string first "Final congestion report" $log]
    if {$table < 0} { flow_fail "global route gave no congestion report" }
    puts [lindex [split [string range $log $table end] "\n"] 0]
    foreach line [lrange [split [string range $log $table end] "\n"] 1 12] { puts $line }
}

# Only cells, macros and pins are drawn. Cells vanish below one row (0.27 um)
# a pixel, and a picture over 550 pixels wide grows past 300 KB.
proc flow_report_picture {file} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {max(0.27, [place_microns [$die dx]] / 550.0)}]
    set hidden {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend hidden -display_option [list Layers/$layer false]
    }
    save_image -resolution $resolution {*}$hidden $file
}

# Setup and hold at each loaded corner
proc flow_report_corners {stage corners} {
    set lines {}
    foreach corner $corners {
        set scene [sta::find_scene [string tolower $corner]]
        lappend lines [format "%-22s %.3f ns" ${corner}_setup_wns [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
        lappend lines [format "%-22s %.3f ns" ${corner}_setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
        lappend lines [format "%-22s %.3f ns" ${corner}_hold_wns  [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
        lappend lines [format "%-22s %.3f ns" ${corner}_hold_tns  [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    set text [join $lines \n]
    puts $text
    set file [open [flow_path reports/${stage}_summary.rpt] a]
    puts $file $text
    close $file
}

# Router markers, by rule and layer, from the file that detailed_route wrote
proc flow_report_markers {file} {
    set counts {}
    set total 0
    if {[file exists $file]} {
        set in [open $file]
        foreach line [split [read $in] \n] {
            if {[regexp {^\s*violation type:\s*(.+)$} $line -> rule]} { set type [string trim $rule] }
            if {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
                dict incr counts "$type $layer"
                incr total
            }
        }
        close $in
    }
    dict for {key count} $counts { puts [format "markers: %-40s %d" $key $count] }
    puts "markers: $total in all"
    return $total
}
