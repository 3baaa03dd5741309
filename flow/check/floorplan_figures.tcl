# =============================================================================
# floorplan_figures.tcl : utilization, channels and Vt shares of a level
# =============================================================================

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "floorplan: case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bank  lsf_bank

proc figure {name value} { puts [format "figure %-28s %s" $name $value] }
proc microns {dbu} { expr {double($dbu) / $::units} }

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Fillers count as neither cells nor used area, and taps as used area only,
# as in sign-off's utilization.
set cells 0
set used  0.0
set banks {}
array set vts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$type eq "CORE_SPACER"} continue
    set used [expr {$used + $area}]
    if {[$master getName] eq $bank} { lappend banks $inst; continue }
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { incr vts($vt) }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

figure cells $cells
foreach vt {L R SL} { figure ${vt}VT_cells $vts($vt) }
figure slvt_share_pct [format %.2f [expr {100.0 * $vts(SL) / max(1, $cells)}]]
figure utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]]

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# Each bank's gap to its nearest neighbour on each side, among the banks that
# overlap it across that side, or else to the die edge. Gaps between banks
# form the spine (vertical) and the row channels (horizontal), and gaps to
# the edge form the west, east, south and north channels. Each channel's
# figure is its widest point.
proc overlap {low1 high1 low2 high2} { expr {$low1 < $high2 && $low2 < $high1} }

# Takes a gap to a neighbouring bank on one side, if it is the nearest yet.
proc neighbour {side gap} {
    upvar gaps gaps inner inner
    dict set gaps $side [expr {min([dict get $gaps $side], $gap)}]
    lappend inner $side
}

if {[llength $banks]} {
    figure banks [llength $banks]
    set die [$block getDieArea]
    array set widest {west 0 spine 0 east 0 south 0 rows 0 north 0}
    foreach inst $banks {
        set box [$inst getBBox]
        set gaps [dict create \
            west  [expr {[$box xMin] - [$die xMin]}] \
            east  [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] \
            north [expr {[$die yMax] - [$box yMax]}]]
        set inner {}
        foreach other $banks {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[overlap [$box yMin] [$box yMax] [$near yMin] [$near yMax]]} {
                if {[$near xMax] <= [$box xMin]} { neighbour west [expr {[$box xMin] - [$near xMax]}] }
                if {[$near xMin] >= [$box xMax]} { neighbour east [expr {[$near xMin] - [$box xMax]}] }
            }
            if {[overlap [$box xMin] [$box xMax] [$near xMin] [$near xMax]]} {
                if {[$near yMax] <= [$box yMin]} { neighbour south [expr {[$box yMin] - [$near yMax]}] }
                if {[$near yMin] >= [$box yMax]} { neighbour north [expr {[$near yMin] - [$box yMax]}] }
            }
        }
        dict for {side gap} $gaps {
            set channel $side
            if {$side in $inner} { set channel [expr {$side in {west east} ? "spine" : "rows"}] }
            set widest($channel) [expr {max($widest($channel), $gap)}]
        }
    }
    foreach channel {west spine east south rows north} {
        figure channel_${channel}_um [format %.3f [microns $widest($channel)]]
    }
}

puts "floorplan: end"
