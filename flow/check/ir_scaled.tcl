# =============================================================================
# ir_scaled.tcl : static drop at 1.25 times the virus power
# =============================================================================

set level      $::env(CHECK_LEVEL)
set scale      1.25
set supply     0.63
set limit_pct  $::env(CHECK_LIMIT_PCT)
set bump_pitch 50.0

proc fail {message} {
    puts "IR-SCALED FAIL $::level: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_POWER CHECK_RUN CHECK_CONFIG} {
    if {![file exists $::env($name)]} { fail "$::env($name) is missing" }
}

# ---------------------------------------------------------------------------
# Virus power of each instance
# ---------------------------------------------------------------------------

# instances.tsv holds each instance's Liberty power in the virus window.
# Sign-off adds power.macro_mw of the level's configuration to each SRAM and
# the own run's power_mw to each copy of a hardened block, so the same is
# done here, and the sum must equal the run's own power_mw.
set watts [dict create]
set in [open $::env(CHECK_POWER)]
set header [gets $in]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header in $::env(CHECK_POWER): $header"
}
set cells [dict create]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "unparsed line in $::env(CHECK_POWER): $line"
    }
    set name [string map {\\ {}} [lindex $fields 0]]
    dict set watts $name [lindex $fields 5]
    dict lappend cells [lindex $fields 1] $name
}
close $in
set liberty_mw [expr {1e3 * [tcl::mathop::+ {*}[dict values $watts]]}]

set in [open $::env(CHECK_CONFIG)]
set config [read $in]
close $in
set adders {}
if {[regexp -line {^\s*macro_mw\s*=\s*\{([^\}]*)\}} $config -> table]} {
    foreach entry [split $table ,] {
        if {![regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)\s*$} $entry -> master milliwatts]} {
            fail "unparsed macro_mw entry in $::env(CHECK_CONFIG): $entry"
        }
        lappend adders $master $milliwatts
    }
}
if {[info exists ::env(CHECK_BLOCKS)]} {
    foreach {master report} $::env(CHECK_BLOCKS) {
        set in [open $report]
        set text [read $in]
        close $in
        if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> milliwatts]} {
            fail "no power_mw in $report"
        }
        lappend adders $master $milliwatts
    }
}
foreach {master milliwatts} $adders {
    if {![dict exists $cells $master]} { fail "$master has no instance in $::env(CHECK_POWER)" }
    foreach name [dict get $cells $master] {
        dict set watts $name [expr {[dict get $watts $name] + $milliwatts / 1e3}]
    }
    puts [format "ir-scaled: %-18s + %.3f mW on each of %d" $master $milliwatts [llength [dict get $cells $master]]]
}
set virus_mw [expr {1e3 * [tcl::mathop::+ {*}[dict values $watts]]}]

set in [open $::env(CHECK_RUN)]
set text [read $in]
close $in
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> run_mw]} { fail "no power_mw in $::env(CHECK_RUN)" }
puts [format "ir-scaled: virus power %.3f mW (Liberty %.3f mW), sign-off run %.3f mW" $virus_mw $liberty_mw $run_mw]

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "ir-scaled: case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Ohms a square and a cut. M1 to M7 are the kit's wire resistance per um
# times the layer's width, and M8 and M9, for which the kit gives none, take
# M7's value, as sign-off does.
set ohms {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

set applied 0.0
set missing 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power [expr {$scale * [dict get $watts $name]}]
        psm::set_inst_power $inst [sta::cmd_scene] $power
        set applied [expr {$applied + $power}]
        dict unset watts $name
    } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr missing
    }
}
if {[dict size $watts]} {
    fail "[dict size $watts] instances of the power file are not in the layout, first [lindex [dict keys $watts] 0]"
}
if {$missing} { fail "$missing logic instances of the layout have no power" }
puts [format "ir-scaled: %.3f mW applied, %.2f times the virus power" [expr {1e3 * $applied}] $scale]

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The solver feeds a net over its pins. Every pin shape becomes a plain wire,
# and one new pin holds the sources: the pin shapes on the highest layer for
# a partition, and the bumps for the top.
proc strap_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Bumps stand every bump_pitch along each M9 strap of the rail, at the same
# offset along the strap as the strap has across, so the two rails'
# bumps interleave. The solver has nodes only where vias join the strap and
# drops a source that covers none, so each bump's square is stretched along
# the strap to the nearest M8 strap of its rail.
proc bump_sources {net} {
    set pitch [expr {round($::bump_pitch * $::units)}]
    set below [strap_boxes $net M8]
    set sources {}
    foreach strap [strap_boxes $net M9] {
        lassign $strap x0 y0 x1 y1
        set width  [expr {$x1 - $x0}]
        set centre [expr {($x0 + $x1) / 2}]
        set offset [expr {$centre % $pitch}]
        for {set y [expr {$y0 + ($offset - $y0) % $pitch}]} {$y <= $y1} {incr y $pitch} {
            set low  [expr {max($y0, $y - $width / 2)}]
            set high [expr {min($y1, $y + $width / 2)}]
            set nearest {}
            foreach cross $below {
                lassign $cross cx0 cy0 cx1 cy1
                if {$cx1 < $x0 || $cx0 > $x1} continue
                set distance [expr {$cy0 > $y ? $cy0 - $y : ($cy1 < $y ? $y - $cy1 : 0)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $cy0 $cy1] }
            }
            if {$nearest eq ""} continue
            set low  [expr {min($low, [lindex $nearest 1])}]
            set high [expr {max($high, [lindex $nearest 2])}]
            lappend sources [list M9 $x0 $low $x1 $high]
        }
    }
    return $sources
}

proc pin_sources {net} {
    set shapes {}
    set top -1
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                lappend shapes [list [$layer getRoutingLevel] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set top [expr {max($top, [$layer getRoutingLevel])}]
            }
        }
    }
    return [lmap shape $shapes { if {[lindex $shape 0] != $top} continue; lrange $shape 1 end }]
}

proc feed {net sources} {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
    set pin [odb::dbBPin_create $port]
    foreach source $sources {
        odb::dbBox_create $pin [$::tech findLayer [lindex $source 0]] {*}[lrange $source 1 end]
    }
    $pin setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Drop per rail
# ---------------------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

set failures {}
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} { fail "no net $rail" }
    if {$level eq "top"} {
        set sources [bump_sources $net]
        set words "[llength $sources] bumps on M9 every $bump_pitch um"
    } else {
        set sources [pin_sources $net]
        set words "[llength $sources] pin shapes on [lindex $sources 0 0]"
    }
    if {![llength $sources]} { fail "$rail has no sources" }
    feed $net $sources
    puts "ir-scaled: $rail fed at $words"

    tee -quiet -variable log [list analyze_power_grid -net $rail -voltage_file $::env(CHECK_OUT)/$rail.voltage.csv]
    puts $log
    if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+) V} $log -> drop]} { fail "no IR report for $rail" }
    set percent [expr {100.0 * $drop / $supply}]
    set line [format "%s %s worst drop %.3f mV, %.3f %% of %.2f V at %.2f times virus power, limit %.2f %%" \
        $level $rail [expr {1e3 * $drop}] $percent $supply $scale $limit_pct]
    puts "ir-scaled: $line"
    if {$percent > $limit_pct} { lappend failures $line }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {abs($virus_mw - $run_mw) > 0.01 * $run_mw} {
    lappend failures [format "the power file and configuration give %.3f mW, the sign-off run %.3f mW, so the run is older than its configuration" \
        $virus_mw $run_mw]
}
foreach line $failures { puts "IR-SCALED FAIL $level: $line" }
if {[llength $failures]} { exit 1 }
puts "IR-SCALED PASS $level"
