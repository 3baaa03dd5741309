# =============================================================================
# flat_report.tcl : flat setup and hold of every mode and corner
# =============================================================================

source [file join [file dirname [info script]] figures.tcl]

lassign $argv report spef_files
set logs [lrange $argv 2 end]
set problems {}
set misses {}

set lines {}
lappend lines "Flat timing of larawago_sf with eight lsf_bank copies, extracted, 5% OCV"
lappend lines ""
lappend lines [format "%-6s %-6s %12s %12s %12s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
lappend lines [format "%-6s %-6s %12s %12s %12s %12s" "" "" ps ps ps ps]

foreach log $logs {
    if {![regexp {(func|shift)_(SS|TT|FF)\.log$} $log -> mode corner]} {
        lappend problems "$log is not named MODE_CORNER.log"
        continue
    }
    set figures [figures_read $log "session: end" problems]
    if {![dict size $figures]} continue

    # The worst endpoint of each check is named beside its WNS.
    set in [open $log]
    set endpoints [dict create]
    foreach line [split [read $in] \n] {
        if {[regexp {^endpoint (setup|hold) (\S+)$} $line -> check pin]} { dict set endpoints $check $pin }
    }
    close $in

    set values {}
    foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
        set value [figures_get $figures $name $log problems]
        lappend values $value
        if {$value eq "missing" || $value >= 0} continue
        set check [lindex [split $name _] 0]
        set where ""
        if {[string match *_wns_ps $name] && [dict exists $endpoints $check]} {
            set where " at [dict get $endpoints $check]"
        }
        lappend misses "$corner $mode [string map {_wns_ps " WNS" _tns_ps " TNS"} $name] $value ps$where"
    }
    lappend lines [format "%-6s %-6s %12s %12s %12s %12s" $mode $corner {*}$values]

    # Every SPEF must be read, and every driver with a load annotated.
    set read [figures_get $figures spef_files $log problems]
    if {$read ne "missing" && $read != $spef_files} {
        lappend problems "$log read $read SPEF files, expected $spef_files"
    }
    set loaded [figures_get $figures unannotated_loaded_drivers $log problems]
    if {$loaded ne "missing" && $loaded > 0} {
        lappend problems "$log has $loaded drivers with loads and no parasitics"
    }
}
if {![llength $logs]} { lappend problems "no session logs given" }

lappend lines ""
foreach line $misses    { lappend lines "FLAT-TIMING FAIL: $line" }
foreach line $problems  { lappend lines "FLAT-TIMING FAIL: $line" }
if {![llength $misses] && ![llength $problems]} { lappend lines "FLAT-TIMING PASS" }

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {[llength $misses] || [llength $problems]}]
