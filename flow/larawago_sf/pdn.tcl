# =============================================================================
# pdn.tcl : larawago_sf power grid, M1 to M9
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Channel rails and straps
# ---------------------------------------------------------------------------

# M7 straps come in VSS and VDD pairs every 12.429 um, a twelfth of the
# 149.148 um between the bank columns, so that one pair stands on each
# bank's centre line and one in the middle of the spine. Sign-off draws a
# bank's current from the middle of each of its M6 supply straps, so the
# pairs on the centre lines keep their straps 0.072 um apart.
#
# In the rows every rail is tied to each strap of its net by a via stack
# whose pads block a track of M3 to M6, one stack every 0.54 um a strap.
# With both straps of a pair in one 0.57 um global route cell, a horizontal
# route crossing the pair lost about a third of its capacity there, and the
# global route of t48's placement overflowed along exactly those columns
# (run t49). Every other pair therefore has its straps 0.6 um apart, more
# than a cell, centred where the pair stood. Pairs that far apart on the
# centre lines raised the solved drop by 1.3 mV.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set pair_pitch 12.429
set pair_first 6.435
set centres {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
}
set die_width [expr {[[$block getDieArea] xMax] / double($units)}]
for {set centre $pair_first} {$centre < $die_width} {set centre [expr {$centre + $pair_pitch}]} {
    set spacing 0.6
    foreach line $centres {
        if {abs($line - $centre) < 1.0} { set spacing 0.072 }
    }
    add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing $spacing -pitch $pair_pitch \
        -offset [expr {$centre - (0.288 + $spacing) / 2}] -number_of_straps 1
}

# M8 and M9 carry nothing but power. The deck allows straps of at most 2 um
# there and wants 1 um between long straps, so both layers alternate VDD and
# VSS straps of 2 um. On M9 the pitch is 50 / 7 um, so the straps repeat
# seven times across a bump pitch, and every bump site has a strap of each
# rail within 25 / 7 um of its centre.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 1.52
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.5714 -pitch 7.1428 -offset 3.7571

# Default V6 arrays in the M2 to M7 stacks stand 34 nm apart where the deck
# wants 45, and default V8 arrays break its cut spacing too. Where a 0.288 um
# M7 strap meets 0.288 um of M6, pdngen would take the kit's V6 bar cuts, so
# they are barred to keep the square cuts that the bank pins already pass
# with.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -dont_use_vias {M7_M6widePWR1p152.*}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------

# The banks' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name banks -macro -cells $flow(bank) -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias {M7_M6widePWR1p152.*}

pdngen
