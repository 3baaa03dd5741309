# =============================================================================
# check.tcl : lsf_bank placement against floorplan and scan targets
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/place.tcl
source flow/lib/report.tcl

set flow(block) lsf_bank
set flow(out)   $::env(FLOW_OUT)
source flow/$flow(block)/setup.tcl
kit_read $flow(macros) $flow(corners)
read_db [flow_path placed.odb]

if {[info exists ::env(FLOW_CASE)]} {
    puts "applying $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc target {name passed detail} {
    global failures
    puts [format "%-4s %-20s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} { lappend failures $name }
}

# ---------------------------------------------------------------------------
# Size and utilization
# ---------------------------------------------------------------------------

# The core is square and about 135 um on a side, and the placed cells, taps
# and macros fill 52% of it within 5 points.
set width  [place_microns [$core dx]]
set height [place_microns [$core dy]]
target core_square [expr {abs($width - $height) < 0.06 && $width > 125 && $width < 145}] \
    [format "%.2f x %.2f um" $width $height]

lassign [flow_utilization] core_area used utilization
target utilization [expr {abs($utilization - $flow(utilization)) <= 0.05}] \
    [format "%.1f %% (target %.0f %%)" [expr {100 * $utilization}] [expr {100 * $flow(utilization)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set ways {}
set repl {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { lappend ways $inst }
        fakeram7_256x32 { lappend repl $inst }
    }
}
target macro_count [expr {[llength $ways] == 8 && [llength $repl] == 1}] \
    "[llength $ways] way macros, [llength $repl] replacement macro"

# Ways stand flush with the north or south core edge. Read from the west,
# each row is R180, MX, R180, MX: an R180 way has its pins on its east edge
# and an MX way on its west edge, so each pair faces across a channel of 8 to
# 10 um. Both are mirrored in y, which puts the way pins on M4 tracks.
set orient_errors {}
set channel_errors {}
set row_height [place_dbu 0.27]
set rows {}
foreach way $ways {
    set box [$way getBBox]
    if {[$box yMin] != [$core yMin] && [$core yMax] - [$box yMax] >= $row_height} {
        lappend orient_errors "[$way getName] off the core edge"
    }
    dict lappend rows [$box yMin] [list [$box xMin] $way]
}
dict for {y row} $rows {
    set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
    foreach way $row expected {R180 MX R180 MX} {
        if {$way eq "" || [$way getOrient] ne $expected} {
            lappend orient_errors "row at [place_microns $y] um is not R180 MX R180 MX"
            break
        }
    }
    foreach {left right} $row {
        set gap [place_microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {$gap < 8.0 || $gap > 10.0} {
            lappend channel_errors [format "%s to %s %.2f um" [$left getName] [$right getName] $gap]
        }
    }
}
set repl_box [$repl getBBox]
set repl_middle [expr {([$repl_box yMin] + [$repl_box yMax]) / 2.0}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
if {[$repl getOrient] ne "MY"} { lappend orient_errors "[$repl getName] [$repl getOrient]" }
if {[$repl_box xMin] != [$core xMin] || abs($repl_middle - $core_middle) > [place_dbu 1.0]} {
    lappend orient_errors "[$repl getName] not at the west edge, mid-height"
}
target macro_orientation [expr {![llength $orient_errors]}] [join [lsort -unique $orient_errors] ", "]
target pin_channels [expr {![llength $channel_errors]}] [join $channel_errors ", "]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

set halo [place_dbu $flow(halo)]
set intruders {}
foreach macro [concat $ways $repl] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend intruders [$inst getName]
        }
    }
}
target halo [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $flow(halo) um of a macro [lrange $intruders 0 4]"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every signal port sits on the east edge on the pin layer, and the clock
# pin at mid-height.
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {[llength $pins] != 1} { lappend misplaced "[$port getName] has [llength $pins] pins"; continue }
    foreach box [[lindex $pins 0] getBoxes] {
        if {[$box xMax] != [$die xMax] || [[$box getTechLayer] getName] ne $flow(pin_layer)} {
            lappend misplaced [$port getName]
        }
        if {[$port getName] eq "clk" && abs(([$box yMin] + [$box yMax]) / 2.0 - $core_middle) > [place_dbu 2.0]} {
            lappend misplaced "clk away from mid-height"
        }
    }
}
target pin_side [expr {![llength $misplaced]}] "[llength $misplaced] off the east edge [lrange $misplaced 0 4]"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# scan_en reaches the flops through a tree of buffers, so every net that
# the port drives through buffers alone counts as scan_en.
set enable_nets [list [[$block findBTerm $flow(scan_enable)] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set next [[$buffer findITerm Y] getNet]
        if {$next ne "NULL" && $next ni $enable_nets} { lappend enable_nets $next }
    }
}
set plain {}
set loose {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} { lappend plain [$inst getName] }
    if {![string match SDFH* $master]} continue
    incr scan
    if {[[$inst findITerm SE] getNet] ni $enable_nets || [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend loose [$inst getName]
    }
}
target scan_flops [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, [llength $plain] plain registers"
target scan_enable [expr {![llength $loose]}] "[llength $loose] scan flops with SE off scan_en or SI open [lrange $loose 0 4]"

# ---------------------------------------------------------------------------
# Vt mix
# ---------------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
target slvt_share [expr {$share <= $flow(slvt_limit)}] \
    [format "%.1f %% of %d cells (limit %.0f %%)" [expr {100 * $share}] $cells [expr {100 * $flow(slvt_limit)}]]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# The bank routes its signals to M5 at most and gives its supply pins on M6.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M6] getRoutingLevel]
set high {}
if {$flow(max_layer) ni {M5 M6}} { lappend high "flow routes to $flow(max_layer)" }
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "[$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$port getSigType] in {POWER GROUND} && $layer ne "M6"} {
                lappend high "supply pin [$port getName] on $layer"
            }
        }
    }
}
target routing_layers [expr {![llength $high]}] [join [lrange [lsort -unique $high] 0 4] ", "]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    puts "CHECK FAIL: $failures"
    exit 1
}
puts "CHECK PASS"
