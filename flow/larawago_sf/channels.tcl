# =============================================================================
# channels.tcl : north channel track use after global routing
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/place.tcl
set flow(out) $::env(FLOW_OUT)
source flow/larawago_sf/setup.tcl

set_thread_count $::env(NUM_CORES)
kit_read $flow(macros) $flow(corners)
flow_load placed

# The first routing passes give the track count, and the rip-up iterations
# that follow only move overflow around in the channels.
global_route -allow_congestion -congestion_iterations 2 -verbose

set block    [ord::get_db_block]
set geometry [top_geometry]
dict with geometry {}

# ---------------------------------------------------------------------------
# Cuts
# ---------------------------------------------------------------------------

# Each cut is a vertical line through the north channel, and a net crosses
# it where one of its route guides on a horizontal layer spans the line.
set top    [[$block getDieArea] yMax]
set bottom [expr {$top - $north}]
set cuts {}
foreach fraction {0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
    lappend cuts [expr {round($fraction * $die_w)}]
}

set supply [dict create]
foreach {layer pitch} {M2 0.036 M4 0.048 M6 0.064} {
    dict set supply $layer [expr {int([place_microns $north] / $pitch)}]
}

set crossings [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {M2 M4 M6}} continue
        set box [$guide getBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
        foreach cut $cuts {
            if {[$box xMin] < $cut && [$box xMax] > $cut} {
                dict set crossings $cut $layer [$net getName] 1
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set lines {}
lappend lines "North channel: [format %.3f [place_microns $north]] um high, tracks M2 [dict get $supply M2], M4 [dict get $supply M4], M6 [dict get $supply M6]"
lappend lines [format "%10s %8s %8s %8s %10s" cut_um M2 M4 M6 M4_M6_use]
foreach cut $cuts {
    set counts {}
    foreach layer {M2 M4 M6} {
        set count 0
        if {[dict exists $crossings $cut $layer]} {
            set count [dict size [dict get $crossings $cut $layer]]
        }
        lappend counts $count
    }
    lassign $counts m2 m4 m6
    set use [expr {100.0 * ($m4 + $m6) / ([dict get $supply M4] + [dict get $supply M6])}]
    lappend lines [format "%10.1f %8d %8d %8d %9.1f%%" [place_microns $cut] $m2 $m4 $m6 $use]
}
set text [join $lines \n]
puts $text
file mkdir [flow_path reports]
set file [open [flow_path reports/north_channel.rpt] w]
puts $file $text
close $file
