# =============================================================================
# macros.tcl : larawago_sf bank, tap and pin placement
# =============================================================================

set block    [ord::get_db_block]
set geometry [top_geometry]
dict with geometry {}

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------

set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(bank)} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        flow_fail "no bank number in [$inst getName]"
    }
    dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    flow_fail "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

dict for {index inst} $banks {
    set column [expr {$index % 2}]
    set row    [expr {$index / 2}]
    set x [place_microns [lindex $bank_x $column]]
    set y [place_microns [lindex $bank_y $row]]
    place_macro_on_grid $inst $x $y [lindex {R0 MY} $column]
    puts [format "macros: %-24s row %d column %d at (%.3f, %.3f) [$inst getOrient]" \
        [$inst getName] $row $column $x $y]
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

tapcell -distance $flow(tap_distance) \
    -tapcell_master $::kit(tap) -endcap_master $::kit(tap) \
    -halo_width_x $flow(halo_x) -halo_width_y $flow(halo_y)

# ---------------------------------------------------------------------------
# North channel track budget
# ---------------------------------------------------------------------------

# The request and response wires leave the north edge through the north
# channel, where only M4 and M6 run across. M2 serves the cells.
set die_x [place_microns $die_w]
set die_y [place_microns $die_h]
set north_y [place_microns $north]
set supply 0
foreach {layer pitch} {M4 0.048 M6 0.064} {
    set tracks [expr {int($north_y / $pitch)}]
    incr supply $tracks
    puts [format "pins: north channel %s %d tracks" $layer $tracks]
}
puts [format "pins: north channel M4 and M6 %d tracks across each cut" $supply]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Link L takes a quarter of the north edge, requests to the west of its
# responses, so that its input register and buffer lie under its own pins.
set quarter [expr {$die_x / 4.0}]
set margin  1.0
for {set link 0} {$link < 4} {incr link} {
    set request  [place_ports_matching [list req${link}_*]]
    set response [place_ports_matching [list rsp${link}_*]]
    set from  [expr {$link * $quarter + $margin}]
    set to    [expr {($link + 1) * $quarter - $margin}]
    set split [expr {$from + ($to - $from) * [llength $request] / double([llength $request] + [llength $response])}]
    place_edge_pins $request  north $flow(pin_ver) $from [expr {$split - 0.25}]
    place_edge_pins $response north $flow(pin_ver) [expr {$split + 0.25}] $to
}

# Snoop link L leaves the east edge at the end of horizontal channel L,
# counted from the south. Snoops use the lower and snoop responses the upper
# horizontal pin layer over the same span.
lassign $flow(pin_hor) snoop_layer reply_layer
for {set link 0} {$link < 4} {incr link} {
    if {$link == 0} {
        set low  0.0
        set high [place_microns $south]
    } else {
        set low  [place_microns [expr {[lindex $bank_y [expr {$link - 1}]] + $bank_h}]]
        set high [place_microns [lindex $bank_y $link]]
    }
    set snoop [place_ports_matching [list snp${link}_*]]
    set reply [place_ports_matching [list srp${link}_*]]
    place_edge_pins $snoop east $snoop_layer [expr {$low + 0.5}] [expr {$high - 0.5}]

    # place_edge_pins draws 24 nm pins, under the M6 minimum width of 32 nm
    set step [expr {($high - $low - 1.0) / ([llength $reply] - 1)}]
    foreach port $reply {
        place_pin -pin_name $port -layer $reply_layer -location [list $die_x [expr {$low + 0.5}]] \
            -pin_size {0.192 0.032} -force_to_die_boundary
        set low [expr {$low + $step}]
    }
}

# The clocks enter at the southwest corner, with reset and test controls
# beside them.
set west_x  $flow(channel)
set control [list clk scan_clk rst_n test_mode scan_en]
place_edge_pins $control south $flow(pin_ver) 1.0 [expr {$west_x - 1.0}]

# Chain 4b + k is chain k of bank b. The chains of the banks in rows 1 to 3
# leave the west edge through the horizontal channel below their row, since
# the scan outputs of the north banks missed their func budget by up to
# 133 ps on their way to the south edge (run t37). Row 0 and the top's own
# chains stay on the south edge.
set south_scan {}
set west_scan [dict create]
foreach chain [lsort -integer [lmap port [place_ports_matching {scan_in*}] {
    regexp {\[(\d+)\]} $port -> bit; set bit
}]] {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set row  [expr {$chain / 8}]
    if {$chain < 32 && $row > 0} {
        dict lappend west_scan $row {*}$pair
    } else {
        lappend south_scan {*}$pair
    }
}
place_edge_pins $south_scan south $flow(pin_ver) [expr {$west_x + 2.0}] [expr {$die_x - $west_x - 2.0}]

dict for {row ports} $west_scan {
    set low  [place_microns [expr {[lindex $bank_y [expr {$row - 1}]] + $bank_h}]]
    set high [place_microns [lindex $bank_y $row]]
    place_edge_pins $ports west [lindex $flow(pin_hor) 0] [expr {$low + 0.5}] [expr {$high - 0.5}]
}

set placed 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
set ports [llength [place_ports_matching *]]
if {$placed != $ports} {
    flow_fail "placed $placed of $ports ports"
}
puts "pins: $placed ports placed"
