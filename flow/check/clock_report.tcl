# =============================================================================
# clock_report.tcl : clock, utilization, channel and Vt figures
# =============================================================================

source [file join [file dirname [info script]] figures.tcl]

# Arguments are the report and then pairs of a key and a log: bank_SS,
# bank_TT and bank_FF (the bank alone), flat_SS, flat_TT and flat_FF (the
# whole block), bank_floorplan and top_floorplan.
set report [lindex $argv 0]
set logs   [lrange $argv 1 end]
set corners {SS TT FF}
set banks  8

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

set limit(partition_insertion) 350.0
set limit(partition_skew)      80.0
set limit(block_insertion)     595.0
set limit(block_skew)          100.0
set limit(channel)             12.0
set limit(slvt)                25.0

# The bank is sized for 52% utilization, and the floorplan check holds the
# placed bank within 5 points of it, which the final bank must still meet.
set bank_utilization 52.0
set utilization_band 5.0

set problems {}
set misses {}
set lines {}

proc check {ok text} {
    if {!$ok} { lappend ::misses $text }
    return [expr {$ok ? "pass" : "FAIL"}]
}

proc log_of {key} {
    if {![dict exists $::logs $key]} {
        lappend ::problems "no log given for $key"
        return ""
    }
    return [dict get $::logs $key]
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

lappend lines "Clock figures of larawago_sf and lsf_bank, extracted, 5% OCV, func mode"
lappend lines ""
lappend lines "A register's arrival is taken midway between its early and late arrival, and"
lappend lines "skew is the spread of these arrivals over every register clock pin, SRAM"
lappend lines "clock pins and clock gates left out. Insertion is the latest late arrival."
lappend lines "The bank is measured alone from its clk pin, the block flat from the top's"
lappend lines "clk pin, and each bank in the block from that pin too."
lappend lines ""
lappend lines [format "%-14s %-6s %9s %10s %10s %8s %10s %6s" level corner registers "mean ps" "insert ps" limit "skew ps" limit]

foreach corner $corners {
    set file [log_of bank_$corner]
    if {$file eq ""} continue
    set figures [figures_read $file "session: end" problems]
    if {![dict size $figures]} continue
    foreach name {registers mean_arrival_ps insertion_ps skew_ps} {
        set $name [figures_get $figures all_$name $file problems]
    }
    if {"missing" in [list $registers $mean_arrival_ps $insertion_ps $skew_ps]} continue
    check [expr {$insertion_ps <= $limit(partition_insertion)}] "lsf_bank $corner insertion $insertion_ps ps over $limit(partition_insertion) ps"
    check [expr {$skew_ps <= $limit(partition_skew)}] "lsf_bank $corner skew $skew_ps ps over $limit(partition_skew) ps"
    lappend lines [format "%-14s %-6s %9s %10s %10s %8s %10s %6s" lsf_bank $corner $registers $mean_arrival_ps \
        $insertion_ps $limit(partition_insertion) $skew_ps $limit(partition_skew)]
}

foreach corner $corners {
    set file [log_of flat_$corner]
    if {$file eq ""} continue
    set figures [figures_read $file "session: end" problems]
    if {![dict size $figures]} continue
    set groups [list all larawago_sf top "  top flops"]
    for {set bank 0} {$bank < $banks} {incr bank} { lappend groups u_bank$bank "  u_bank$bank" }
    foreach {group label} $groups {
        foreach name {registers mean_arrival_ps insertion_ps skew_ps} {
            set $name [figures_get $figures ${group}_$name $file problems]
        }
        if {"missing" in [list $registers $mean_arrival_ps $insertion_ps $skew_ps]} continue
        set skew_limit [expr {[string match u_bank* $group] ? $limit(partition_skew) : $limit(block_skew)}]
        check [expr {$insertion_ps <= $limit(block_insertion)}] "[string trim $label] $corner insertion from the top pin $insertion_ps ps over $limit(block_insertion) ps"
        check [expr {$skew_ps <= $skew_limit}] "[string trim $label] $corner skew $skew_ps ps over $skew_limit ps"
        lappend lines [format "%-14s %-6s %9s %10s %10s %8s %10s %6s" $label $corner $registers $mean_arrival_ps \
            $insertion_ps $limit(block_insertion) $skew_ps $skew_limit]
    }
}

# ---------------------------------------------------------------------------
# Utilization and Vt
# ---------------------------------------------------------------------------

lappend lines ""
lappend lines [format "%-14s %8s %9s %9s %9s %9s %8s" level cells "LVT" "RVT" "SLVT" "SLVT %" "util %"]
set total(cells) 0
set total(SL) 0
foreach {level key copies} [list lsf_bank bank_floorplan $banks larawago_sf top_floorplan 1] {
    set file [log_of $key]
    if {$file eq ""} continue
    set levels($level) [figures_read $file "floorplan: end" problems]
    if {![dict size $levels($level)]} continue
    foreach name {cells LVT_cells RVT_cells SLVT_cells slvt_share_pct utilization_pct} {
        set $name [figures_get $levels($level) $name $file problems]
    }
    if {"missing" in [list $cells $LVT_cells $RVT_cells $SLVT_cells $slvt_share_pct $utilization_pct]} continue
    check [expr {$slvt_share_pct <= $limit(slvt)}] "$level SLVT share $slvt_share_pct % over $limit(slvt) %"
    if {$level eq "lsf_bank"} {
        check [expr {abs($utilization_pct - $bank_utilization) <= $utilization_band}] \
            "lsf_bank utilization $utilization_pct % more than $utilization_band points from $bank_utilization %"
    }
    lappend lines [format "%-14s %8s %9s %9s %9s %9s %8s" $level $cells $LVT_cells $RVT_cells $SLVT_cells $slvt_share_pct $utilization_pct]
    incr total(cells) [expr {$copies * $cells}]
    incr total(SL) [expr {$copies * $SLVT_cells}]
}
if {$total(cells)} {
    set share [format %.2f [expr {100.0 * $total(SL) / $total(cells)}]]
    check [expr {$share <= $limit(slvt)}] "block SLVT share $share % over $limit(slvt) %"
    lappend lines [format "%-14s %8s %9s %9s %9s %9s %8s" "block" $total(cells) "" "" $total(SL) $share ""]
}
lappend lines "Utilization counts cells, taps and macros (banks at the top) over the core area."
lappend lines "The block's cells are the top's own and eight times the bank's."

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

lappend lines ""
lappend lines [format "%-14s %10s %8s" channel "width um" limit]
if {[info exists levels(larawago_sf)] && [dict size $levels(larawago_sf)]} {
    set file [dict get $logs top_floorplan]
    if {[figures_get $levels(larawago_sf) banks $file problems] != $banks} {
        lappend problems "$file does not give $banks banks"
    }
    foreach name {west spine east south rows north} {
        set width [figures_get $levels(larawago_sf) channel_${name}_um $file problems]
        if {$width eq "missing"} continue
        check [expr {$width <= $limit(channel)}] "channel $name $width um wider than $limit(channel) um"
        lappend lines [format "%-14s %10s %8s" $name $width $limit(channel)]
    }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

lappend lines ""
foreach line $misses   { lappend lines "CLOCK-FIGURES FAIL: $line" }
foreach line $problems { lappend lines "CLOCK-FIGURES FAIL: $line" }
if {![llength $misses] && ![llength $problems]} { lappend lines "CLOCK-FIGURES PASS" }

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {[llength $misses] || [llength $problems]}]
