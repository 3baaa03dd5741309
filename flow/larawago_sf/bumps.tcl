# =============================================================================
# bumps.tcl : supply bump points of the top for sign-off
# =============================================================================

source flow/larawago_sf/setup.tcl

set odb  $::env(BUMPS_ODB)
set file $::env(BUMPS_OUT)

read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Bump array
# ---------------------------------------------------------------------------

# The array is centred on the die. Every site stands at least a quarter
# pitch inside the die edge, so that a pad of half the pitch stays over it.
set pitch   [expr {round($flow(bump_pitch) * $units)}]
set margin  [expr {$pitch / 4}]
set columns [expr {([$die dx] - 2 * $margin) / $pitch + 1}]
set rows    [expr {([$die dy] - 2 * $margin) / $pitch + 1}]
set x0      [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set y0      [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------

set centre_lines {}
set spans        {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(bank)} continue
    set box [$inst getBBox]
    lappend centre_lines [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend spans [list [$box yMin] [$box yMax]]
}
if {![llength $spans]} { error "no $flow(bank) instance" }
set centre_lines [lsort -integer -unique $centre_lines]
set spans        [lsort -integer -index 0 -unique $spans]
set lowest       [lindex $spans 0 0]

# ---------------------------------------------------------------------------
# Rail of each site
# ---------------------------------------------------------------------------

# Sign-off draws each bank's current along its vertical centre line, and
# the worst node of a rail lies on that line in a bank with a single site of
# the rail there. VSS has the smaller budget, so it takes both end sites of
# a bank on the line and VDD the middle one. Off the lines the rails are
# swapped, so the middle row of a bank is VSS across and its end rows have
# VDD beside the VSS sites.
#
# The banks of the lowest row share the die's lower edge with the response
# router and reached the worst VSS drop, so the off-line sites of their
# upper end row are VSS too. Their lower end row keeps VDD, because
# without it the cells along the edge reached 13.5 mV on VDD.
proc on_centre_line {x} {
    foreach line $::centre_lines {
        if {abs($x - $line) < $::pitch / 4} { return 1 }
    }
    return 0
}

proc bank_span {y} {
    foreach span $::spans {
        lassign $span low high
        if {$y >= $low && $y <= $high} { return $span }
    }
    error [format "bump row at %.3f um crosses no bank" [expr {double($y) / $::units}]]
}

proc site_rail {x y} {
    set line [on_centre_line $x]
    lassign [bank_span $y] low high
    set middle [expr {2 * $y - $low - $high}]
    set inner  [expr {abs($middle) < $::pitch / 2}]
    if {!$line && !$inner && $low == $::lowest && $middle > 0} { return VSS }
    return [expr {$line == $inner ? "VDD" : "VSS"}]
}

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# M9 straps of a net as centre line x, low y and high y
proc rail_straps {net} {
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    return $straps
}

# A bump is fed at the site's y on every M9 strap of its rail whose centre
# lies under its 16 um pad. With a strap of each rail every 50 / 7 um
# (pdn.tcl), that is two or three straps, up to 8 um off the site's centre,
# which is the bump_reach of the top's setup.
set pad_half [expr {round($flow(bump_reach) * $units)}]
set feeds    [dict create VDD {} VSS {}]
set layout   {}
set offset   0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    dict set straps $name [rail_straps $net]
    if {![llength [dict get $straps $name]]} { error "$name has no M9 strap" }
}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set marks {}
    for {set column 0} {$column < $columns} {incr column} {
        set x    [expr {$x0 + $column * $pitch}]
        set y    [expr {$y0 + $row * $pitch}]
        set name [site_rail $x $y]
        set under {}
        foreach strap [dict get $straps $name] {
            lassign $strap centre low high
            if {$y < $low || $y > $high || abs($centre - $x) > $pad_half} continue
            lappend under $centre
        }
        if {![llength $under]} {
            error [format "no %s strap under the pad of site (%.3f, %.3f)" $name \
                [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
        foreach centre [lsort -integer -unique $under] {
            set offset [expr {max($offset, abs($centre - $x))}]
            dict lappend feeds $name [list $centre $y]
        }
        lappend marks [string index $name 2]
    }
    lappend layout [format "row %2d  %s" $row [join $marks " "]]
}

# ---------------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------------

proc microns {value} { return [format %.3f [expr {double($value) / $::units}]] }

set out [open $file.part w]
puts $out "# ============================================================================="
puts $out "# [file tail $file] : supply bumps of the top level"
puts $out "# ============================================================================="
puts $out ""
puts $out "# Generated by flow/larawago_sf/bumps.tcl from [file tail $odb] (make top-bumps)."
puts $out "# One array of $columns x $rows sites at [microns $pitch] um pitch from ([microns $x0], [microns $y0]),"
puts $out "# VSS at both ends of every bank on its centre line, VDD in the middle,"
puts $out "# each fed on every M9 strap of its rail under a 16 um pad."
puts $out ""
puts $out "\[power\]"
foreach name {VDD VSS} {
    set points [lsort -integer -index 0 [lsort -integer -index 1 [dict get $feeds $name]]]
    puts "bumps: $name [llength $points] points"
    puts $out "sources.$name = \["
    puts $out "    [join [lmap point $points { format {["M9", %s, %s]} [microns [lindex $point 0]] [microns [lindex $point 1]] }] ",\n    "],"
    puts $out "\]"
}
close $out
file rename -force $file.part $file

foreach line $layout { puts "bumps: $line" }
puts "bumps: $columns x $rows sites, feed points at most [microns $offset] um off their site's centre"
