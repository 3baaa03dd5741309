# =============================================================================
# floorplan.tcl : lsf_bank die, core and rows
# =============================================================================

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------

lassign [place_netlist_area] cell_area macro_area
set fit_side [expr {sqrt(($cell_area + $macro_area) / $flow(utilization))}]

# The replacement macro stands in the band between the two way rows, so the
# core is at least three macro heights, the four halos between them and 1 um,
# which leaves a row or two free above and below the replacement macro.
set ram_height [place_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set macro_side [expr {3 * $ram_height + 4 * $flow(halo) + 1.0}]

# Two rows (0.54 um) is also a whole number of sites.
set side      [expr {max($fit_side, $macro_side)}]
set core_side [expr {ceil($side / 0.54) * 0.54}]
set die_side  [expr {$core_side + 2 * $flow(die_margin)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: side %.2f um for %.0f%%, %.2f um for the macros" \
    $fit_side [expr {100 * $flow(utilization)}] $macro_side]
puts [format "floorplan: core %.2f um square, die %.2f um, utilization %.1f%%" \
    $core_side $die_side [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

# ---------------------------------------------------------------------------
# Rows and tracks
# ---------------------------------------------------------------------------

set low  $flow(die_margin)
set high [expr {$flow(die_margin) + $core_side}]
initialize_floorplan -site $::kit(site) \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $low $low $high $high]
kit_tracks
