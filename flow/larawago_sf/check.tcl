# =============================================================================
# check.tcl : larawago_sf floorplan and scan targets on a placed database
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/lib/place.tcl
set flow(out) $::env(FLOW_OUT)
source flow/larawago_sf/setup.tcl

kit_read $flow(macros) {SS}
read_db $::env(CHECK_ODB)
if {[info exists ::env(FLOW_CASE)]} {
    puts "applying $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

set block    [ord::get_db_block]
set die      [$block getDieArea]
set geometry [top_geometry]
dict with geometry {}
set failures {}

# The buffer of the test enable tree that drives a net, or NULL
proc scan_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
    }
    return NULL
}

proc fail {message} {
    lappend ::failures $message
    puts "  miss: $message"
}

# ---------------------------------------------------------------------------
# Die and channels
# ---------------------------------------------------------------------------

puts "die and channels"
if {[$die dx] != $die_w || [$die dy] != $die_h} {
    fail "die [place_microns [$die dx]] x [place_microns [$die dy]] um, expected [place_microns $die_w] x [place_microns $die_h]"
}
foreach width [list $west $spine $east $south $middle $north] {
    if {$width > [place_dbu $flow(channel)]} {
        fail "channel of [place_microns $width] um is wider than $flow(channel) um"
    }
}

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------

puts "banks"
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(bank)} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set banks $index $inst
}
if {[dict size $banks] != 8} {
    fail "[dict size $banks] banks, expected 8"
}
dict for {index inst} $banks {
    set column [expr {$index % 2}]
    set row    [expr {$index / 2}]
    set box    [$inst getBBox]
    set orient [lindex {R0 MY} $column]
    if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient], expected $orient"
    }
    if {[$box xMin] != [lindex $bank_x $column] || [$box yMin] != [lindex $bank_y $row]} {
        fail "[$inst getName] at ([place_microns [$box xMin]], [place_microns [$box yMin]]), expected row $row column $column"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is not fixed"
    }
}

# ---------------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------------

puts "halos"
set halo_x [place_dbu $flow(halo_x)]
set halo_y [place_dbu $flow(halo_y)]
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [place_microns [$master getWidth]] * [place_microns [$master getHeight]]}]
    set box [$inst getBBox]
    dict for {index bank} $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies in the halo of [$bank getName]" }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells in bank halos"
}

set free [expr {[place_microns [$die dx]] * [place_microns [$die dy]] - 8 * [place_microns $bank_w] * [place_microns $bank_h]}]
set channel_use [expr {$cell_area / $free}]
puts [format "  channel utilization %.1f %%" [expr {100 * $channel_use}]]
if {$channel_use > $flow(density)} {
    fail [format "channel utilization %.1f %% over %.0f %%" [expr {100 * $channel_use}] [expr {100 * $flow(density)}]]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

puts "pins"
set die_x [$die xMax]
set die_y [$die yMax]
set quarter [expr {$die_x / 4}]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pin [lindex [$port getBPins] 0]
    if {$pin eq ""} {
        fail "$name is not placed"
        continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {[string index $layer 1] > [string index $flow(max_layer) 1]} {
        fail "$name on $layer, above $flow(max_layer)"
    }
    if {[regexp {^(req|rsp)(\d)_} $name -> kind link]} {
        if {[$box yMax] != $die_y || $x < $link * $quarter || $x > ($link + 1) * $quarter} {
            fail "$name is not on the north edge in quarter $link"
        }
    } elseif {[regexp {^(snp|srp)(\d)_} $name -> kind link]} {
        if {$link == 0} {
            set low 0
            set high $south
        } else {
            set low  [expr {[lindex $bank_y [expr {$link - 1}]] + $bank_h}]
            set high [lindex $bank_y $link]
        }
        if {[$box xMax] != $die_x || $y < $low || $y > $high} {
            fail "$name is not on the east edge at horizontal channel $link"
        }
    } elseif {$name in {clk scan_clk}} {
        if {$x > [place_dbu $flow(channel)] || $y > $south} {
            fail "$name is not at the southwest corner"
        }
    } elseif {[$box yMin] != [$die yMin] && [$box xMin] != [$die xMin]} {
        fail "$name is neither on the south nor on the west edge"
    }
}

# ---------------------------------------------------------------------------
# Scan and cells
# ---------------------------------------------------------------------------

puts "scan"
set scan 0
set plain 0
set gates_open 0
set gates 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match SDFH* $name]} { incr scan; continue }
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} { incr plain }
    if {[string match ICG* $name]} {
        incr gates
        set se [[$inst findITerm SE] getNet]
        while {$se ne "NULL" && [$se getName] ne "scan_test_enable"} {
            set driver [scan_tree_driver $se]
            if {$driver eq "NULL"} break
            set se [[$driver findITerm A] getNet]
        }
        if {$se ne "NULL" && [$se getName] eq "scan_test_enable"} { incr gates_open }
    }
}
puts "  $scan scan flops, $plain plain registers, $gates_open of $gates clock gates on the test enable"
if {$scan == 0 || $plain > 0} {
    fail "$plain registers without scan"
}
if {$gates_open != $gates} {
    fail "[expr {$gates - $gates_open}] clock gates not opened by the test enable"
}
puts "  scan chains are stitched by location after placement and are not checked here"

set share [expr {double($slvt) / max(1, $cells)}]
puts [format "  SLVT share %.1f %% of %d cells" [expr {100 * $share}] $cells]
if {$share > $flow(slvt_limit)} {
    fail [format "SLVT share %.1f %% over %.0f %%" [expr {100 * $share}] [expr {100 * $flow(slvt_limit)}]]
}

# ---------------------------------------------------------------------------
# Supply bumps
# ---------------------------------------------------------------------------

# Feed points of each rail in um. Every line of the map must be a table
# title, a comment or part of a rail's list of whole points.
proc read_bumps {path} {
    set in [open $path]
    set text [read $in]
    close $in
    set number {-?[0-9]+(?:\.[0-9]*)?}
    set point  "\\\[\\s*\"M9\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
    set feeds  [dict create]
    set table  ""
    set rail   ""
    foreach line [split $text \n] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$rail eq ""} {
            if {$line eq "" || [regexp {^\[(\w+)\]$} $line -> table]} continue
            if {$table ne "power" || ![regexp {^sources\.(\w+)\s*=\s*\[(.*)$} $line -> rail line]} {
                error "unparsed line in $path: $line"
            }
            if {$rail ni {VDD VSS}} { error "$path names a rail $rail" }
            if {[dict exists $feeds $rail]} { error "$path gives sources.$rail twice" }
            dict set feeds $rail {}
        }
        foreach {match x y} [regexp -all -inline $point $line] { dict lappend feeds $rail [list $x $y] }
        set rest [regsub -all $point $line ""]
        if {[regexp {^[\s,]*\]\s*$} $rest]} {
            set rail ""
        } elseif {![regexp {^[\s,]*$} $rest]} {
            error "unparsed line in $path: $line"
        }
    }
    if {$rail ne ""} { error "sources.$rail is not closed in $path" }
    return $feeds
}

# The sites' offset from the origin in one axis: the middle of the shortest
# stretch, modulo the pitch, that holds every point's coordinate
proc array_offset {values pitch} {
    set residues [lsort -real [lmap value $values { expr {fmod(fmod($value, $pitch) + $pitch, $pitch)} }]]
    set gap   [expr {[lindex $residues 0] + $pitch - [lindex $residues end]}]
    set start [lindex $residues 0]
    foreach low [lrange $residues 0 end-1] high [lrange $residues 1 end] {
        if {$high - $low > $gap} {
            set gap   [expr {$high - $low}]
            set start $high
        }
    }
    return [expr {fmod($start + ($pitch - $gap) / 2, $pitch)}]
}

puts "bumps"
set pitch $flow(bump_pitch)
set reach $flow(bump_reach)
if {![info exists ::env(CHECK_BUMPS)]} {
    fail "CHECK_BUMPS names no bump map"
} elseif {[catch {read_bumps $::env(CHECK_BUMPS)} feeds]} {
    fail "bump map: $feeds"
} else {
    set points {}
    foreach rail {VDD VSS} {
        set list [expr {[dict exists $feeds $rail] ? [dict get $feeds $rail] : {}}]
        puts "  [llength $list] $rail feed points"
        if {![llength $list]} { fail "no $rail bump" }
        lappend points {*}[lmap point $list { list $rail {*}$point }]
    }
    if {[llength $points]} {
        set x0      [array_offset [lmap point $points { lindex $point 1 }] $pitch]
        set y0      [array_offset [lmap point $points { lindex $point 2 }] $pitch]
        set sites   [dict create]
        set far     0
        set outside 0
        set worst   0.0
        set die_um  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { place_microns $value }]
        foreach point $points {
            lassign $point rail x y
            set column [expr {round(($x - $x0) / $pitch)}]
            set row    [expr {round(($y - $y0) / $pitch)}]
            set site_x [expr {$x0 + $column * $pitch}]
            set site_y [expr {$y0 + $row * $pitch}]
            set distance [expr {hypot($x - $site_x, $y - $site_y)}]
            set worst [expr {max($worst, $distance)}]
            if {$distance > $reach && [incr far] == 1} {
                fail [format "%s feed point (%.3f, %.3f) stands %.3f um from its site" $rail $x $y $distance]
            }
            if {$site_x < [lindex $die_um 0] || $site_y < [lindex $die_um 1] ||
                $site_x > [lindex $die_um 2] || $site_y > [lindex $die_um 3]} {
                incr outside
            }
            dict set sites [list $column $row] $rail 1
        }
        puts [format "  %d sites of the %.0f um array fitted from (%.3f, %.3f), feed points up to %.3f um off" \
            [dict size $sites] $pitch $x0 $y0 $worst]
        if {$far} {
            fail [format "%d feed points stand more than %.1f um from the nearest site of one %.0f um array" $far $reach $pitch]
        }
        if {$outside} {
            fail "$outside feed points belong to sites off the die"
        }
        set shared [llength [lmap {site rails} $sites { if {[dict size $rails] < 2} continue; set site }]]
        if {$shared} {
            fail "$shared bump sites hold both rails"
        }
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] targets missed"
    exit 1
}
puts "CHECK PASS"
