# =============================================================================
# ir_scaled.tcl : static drop at 1.25 times the virus power
# =============================================================================

set level      $::env(CHECK_LEVEL)
set scale      1.25
set supply     0.63
set limit_pct  $::env(CHECK_LIMIT_PCT)

proc fail {message} {
    puts "IR-SCALED FAIL $::level: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_POWER CHECK_RUN CHECK_CONFIG CHECK_KIT_RC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
    if {![file exists $::env($name)]} { fail "$::env($name) is missing" }
}
if {![info exists ::env(CHECK_MAP)]} { fail "CHECK_MAP is not set" }

# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

# [power] lines of the configuration and its includes
proc power_lines {path} {
    if {![file exists $path]} { fail "$path is missing" }
    set in [open $path]
    set text [read $in]
    close $in
    set table ""
    set lines {}
    set includes {}
    foreach line [split $text \n] {
        if {[regexp {^\s*\[+\s*([\w.]+)\s*\]+\s*(#.*)?$} $line -> table]} continue
        if {$table eq "" && [regexp {^\s*include\s*=\s*\[(.*)\]\s*$} $line -> names]} {
            set includes [regexp -all -inline {[^\s",]+} $names]
        }
        if {$table eq "power"} { lappend lines [list $path [regsub {\s*#.*$} $line ""]] }
    }
    foreach name $includes { lappend lines {*}[power_lines $name] }
    return $lines
}

# Feed points are kept per rail as layer, x and y in um. An array of them
# may span several lines, and every line must hold only whole points.
set number {[0-9.eE+-]+}
set point  "\\\[\\s*\"(\\w+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
set adders {}
set feeds  [dict create]
set rail   ""
foreach entry [power_lines $::env(CHECK_CONFIG)] {
    lassign $entry path line
    if {$rail eq "" && [regexp {^\s*sources\.(\w+)\s*=\s*(.*)$} $line -> rail line]} {
        set depth 0
        dict set feeds $rail {}
    }
    if {$rail ne ""} {
        foreach {match layer x y} [regexp -all -inline $point $line] { dict lappend feeds $rail [list $layer $x $y] }
        set rest [regsub -all $point $line ""]
        if {![regexp {^[\s\[\],]*$} $rest]} { fail "unparsed line in $path: $line" }
        incr depth [expr {[regexp -all {\[} $rest] - [regexp -all {\]} $rest]}]
        if {$depth <= 0} { set rail "" }
        continue
    }
    if {[regexp {^\s*macro_mw\s*=\s*\{([^\}]*)\}} $line -> table]} {
        foreach item [split $table ,] {
            if {![regexp "^\\s*(\\w+)\\s*=\\s*($number)\\s*$" $item -> master milliwatts]} {
                fail "unparsed macro_mw entry in $path: $item"
            }
            lappend adders $master $milliwatts
        }
    } elseif {[regexp {^\s*macro_mw\.} $line]} {
        if {![regexp "^\\s*macro_mw\\.(\\w+)\\s*=\\s*($number)\\s*$" $line -> master milliwatts]} {
            fail "unparsed line in $path: $line"
        }
        lappend adders $master $milliwatts
    }
}
if {$rail ne ""} { fail "sources.$rail is not closed in $::env(CHECK_CONFIG) or its includes" }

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

if {[info exists ::env(CHECK_BLOCKS)]} {
    foreach {master report} $::env(CHECK_BLOCKS) {
        if {![file exists $report]} { fail "$report is missing" }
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

# ---------------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------------

# Resistances come from the kit's set_layer_rc table (setRC.tcl of the ASAP7
# platform), in kilohms per um of wire and per cut, and replace whatever the
# database holds. A wire's ohms a square are its kit value times the layer's
# LEF width. The kit stops at M7 and V8, so M8 and up keep M7's ohms a square
# and V9 takes V8's, the same values that sign-off uses.
set kit [dict create]
set in [open $::env(CHECK_KIT_RC)]
while {[gets $in line] >= 0} {
    if {![regexp {^\s*set_layer_rc\s} $line]} continue
    if {![regexp "^\\s*set_layer_rc\\s+-(?:layer|via)\\s+(\\w+)\\s+-resistance\\s+($number)(?:\\s+-capacitance\\s+$number)?\\s*$" \
            $line -> layer kilohms]} {
        fail "unparsed line in $::env(CHECK_KIT_RC): $line"
    }
    dict set kit $layer $kilohms
}
close $in
if {![dict size $kit]} { fail "no set_layer_rc in $::env(CHECK_KIT_RC)" }

set wire_ohms ""
set cut_ohms  ""
set table     {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set type [$layer getType]
    if {$type eq "ROUTING" && [dict exists $kit $name]} {
        set wire_ohms [expr {1e3 * [dict get $kit $name] * [$layer getWidth] / double($units)}]
    } elseif {$type eq "CUT" && [dict exists $kit $name]} {
        set cut_ohms [expr {1e3 * [dict get $kit $name]}]
    }
    if {$type eq "ROUTING" && $wire_ohms ne ""} {
        set value $wire_ohms
    } elseif {$type eq "CUT" && $cut_ohms ne ""} {
        set value $cut_ohms
    } else {
        continue
    }
    $layer setResistance $value
    lappend table [format "%s %.3f" $name $value]
}
puts "ir-scaled: ohms [join $table {, }]"

# ---------------------------------------------------------------------------
# Power of each instance
# ---------------------------------------------------------------------------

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
# and one new pin holds the sources. A rail with power.sources is fed at
# those points, and any other over its pin shapes on their highest layer.

# A feed point is a square as wide as the strap of the net under it, centred
# on the point, as in sign-off.
proc point_source {net layer x y} {
    set x [expr {round($x * $::units)}]
    set y [expr {round($y * $::units)}]
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] { if {![$box isVia]} { lappend boxes $box } }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] { lappend boxes {*}[$pin getBoxes] }
    }
    set width 0
    foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set width [expr {max($width, min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]))}]
    }
    if {!$width} {
        fail [format "feed point %s %.3f %.3f of %s is on no %s wire of the net" \
            $layer [expr {double($x) / $::units}] [expr {double($y) / $::units}] [$net getName] $layer]
    }
    set half [expr {$width / 2}]
    return [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $width - $half}] [expr {$y + $width - $half}]]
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

# A top rail without power.sources fails, because a top fed over its whole
# M9 pins would read far too low a drop.
set failures {}
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} { fail "no net $rail" }
    if {[dict exists $feeds $rail]} {
        set sources [lmap point [dict get $feeds $rail] { point_source $net {*}$point }]
        lassign [lindex $sources 0] layer x0 y0 x1
        set words [format "%d points of power.sources on %s, %.2f um square" \
            [llength $sources] $layer [expr {double($x1 - $x0) / $units}]]
    } elseif {$level eq "top"} {
        fail "$rail has no power.sources in $::env(CHECK_CONFIG) or its includes"
    } else {
        set sources [pin_sources $net]
        set words "[llength $sources] pin shapes on [lindex $sources 0 0]"
    }
    if {![llength $sources]} { fail "$rail has no sources" }
    feed $net $sources
    puts "ir-scaled: $rail fed at $words"

    set voltages [file join $::env(CHECK_OUT) $rail.voltage.csv]
    set map      [file join $::env(CHECK_OUT) $rail.png]
    file delete $voltages $map
    tee -quiet -variable log [list analyze_power_grid -net $rail -voltage_file $voltages]
    puts $log
    if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+) V} $log -> drop]} { fail "no IR report for $rail" }
    set percent [expr {100.0 * $drop / $supply}]
    set line [format "%s %s worst drop %.3f mV, %.3f %% of %.2f V at %.2f times virus power, limit %.2f %%" \
        $level $rail [expr {1e3 * $drop}] $percent $supply $scale $limit_pct]
    puts "ir-scaled: $line"
    if {$percent > $limit_pct} { lappend failures $line }

    # The map takes its worst node from the voltage file, and the solver
    # prints its own with three digits, so the two must agree within 1%.
    set die [$block getDieArea]
    set corners [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
    set net_voltage [expr {[$net getSigType] eq "GROUND" ? 0 : $supply}]
    if {[catch {exec {*}$::env(CHECK_MAP) $voltages $map --level $level --rail $rail --net-voltage $net_voltage \
            --supply $supply --limit $limit_pct --scale $scale --die {*}$corners 2>@1} output]} {
        fail "no map of $rail: [lindex [split [string trim $output] \n] end]"
    }
    puts $output
    if {![regexp {worst drop ([0-9.]+) mV} $output -> map_mv]} { fail "no worst drop in the map of $rail" }
    if {abs($map_mv - 1e3 * $drop) > 0.01 * 1e3 * $drop} {
        fail [format "the voltage file of %s reads %.3f mV at worst, the solver %.3f mV" $rail $map_mv [expr {1e3 * $drop}]]
    }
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
