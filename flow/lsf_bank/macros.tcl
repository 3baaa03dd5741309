# =============================================================================
# macros.tcl : lsf_bank macro, pin and tap placement
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set west  [place_microns [$core xMin]]
set south [place_microns [$core yMin]]
set north [place_microns [$core yMax]]

set ways {}
set repl {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { dict set ways [$inst getName] $inst }
        fakeram7_256x32 { lappend repl $inst }
    }
}
set ways [lmap name [lsort -dictionary [dict keys $ways]] { dict get $ways $name }]
if {[llength $ways] != 8 || [llength $repl] != 1} {
    flow_fail "expected 8 way macros and 1 replacement macro, found [llength $ways] and [llength $repl]"
}

set way_width  [place_microns [[[lindex $ways 0] getMaster] getWidth]]
set way_height [place_microns [[[lindex $ways 0] getMaster] getHeight]]
set channel    $flow(channel)

# ---------------------------------------------------------------------------
# Way macros
# ---------------------------------------------------------------------------

# Ways 0 to 3 along the north edge and 4 to 7 along the south edge. Each row
# holds two pairs, R180 then MX, whose pin edges face across a pin channel.
# The pairs stand back to back so that no short row is left between them.
#
# The ways are mirrored in y (R180 and MX, not MY and R0) to put their pins
# on M4 tracks. Pins lie at 0.048 um plus multiples of 0.288 um in the macro,
# and the core edges are 24 nm off the M4 track grid, so unmirrored pins fall
# exactly between two tracks and the router had no on-grid access to them.
set pair_width [expr {2 * $way_width + $channel}]
set row_y [list [expr {$north - $way_height}] $south]
set channels {}
foreach way $ways index {0 1 2 3 4 5 6 7} {
    set row  [expr {$index / 4}]
    set pair [expr {($index % 4) / 2}]
    set side [expr {$index % 2}]
    set x [expr {$west + $pair * $pair_width + $side * ($way_width + $channel)}]
    set y [lindex $row_y $row]
    place_macro_on_grid $way $x $y [expr {$side ? "MX" : "R180"}]
    if {$side == 0} {
        lappend channels [expr {$x + $way_width}] [expr {$x + $way_width + $channel}] $row
    }
}

# The way pins are 24 nm squares on M4 inside the macro's own M4 obstruction.
# The router found no path into the pins of any way whose pin edge an M5
# track crossed, and reached those crossed by an M3 track and no M5 track.
# Each way therefore moves towards its channel, one site at a time, until
# its pins lie so. The channel stays within 8 to 10 um.
set site [place_dbu [place_microns [[[lindex [$block getRows] 0] getSite] getWidth]]]
foreach way $ways {
    set step [expr {[$way getOrient] eq "MX" ? -$site : $site}]
    set pins [llength [lsearch -all -inline -not -regexp \
        [lmap iterm [$way getITerms] { [$iterm getMTerm] getSigType }] {POWER|GROUND}]]
    for {set moves 0} {$moves < 8} {incr moves} {
        set clear [expr {[llength [place_pins_off_track $way M5]] == $pins}]
        if {$clear && ![llength [place_pins_off_track $way M3]]} break
        lassign [$way getLocation] x y
        $way setPlacementStatus PLACED
        $way setLocation [expr {$x + $step}] $y
        $way setPlacementStatus FIRM
    }
    if {$moves == 8} { flow_fail "no site within 8 puts the pins of [$way getName] on M3 tracks alone" }
    if {$moves} { puts "macros: [$way getName] moved $moves sites to put its pins on M3 tracks alone" }
}

# Way pins on M4 tracks
set on_track {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] { dict set on_track $y 1 }
set off_track {}
foreach way $ways {
    foreach iterm [$way getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {![dict exists $on_track [expr {([$box yMin] + [$box yMax]) / 2}]]} {
            lappend off_track "[$way getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $off_track]} {
    flow_fail "[llength $off_track] way pins off the M4 tracks, first: [lrange $off_track 0 4]"
}
puts "macros: every way pin on an M4 track"

# ---------------------------------------------------------------------------
# Replacement macro
# ---------------------------------------------------------------------------

set repl_height [place_microns [[$repl getMaster] getHeight]]
set middle [expr {($south + $north) / 2.0}]
place_macro_on_grid $repl $west [expr {$middle - $repl_height / 2.0}] MY

# ---------------------------------------------------------------------------
# Pin channels
# ---------------------------------------------------------------------------

# Soft blockages keep global placement from filling the channels, so that the
# hold buffers for the macro inputs can still be legalized there.
foreach {x0 x1 row} $channels {
    if {$row == 0} {
        place_soft_blockage $x0 [expr {$north - $way_height}] $x1 $north
    } else {
        place_soft_blockage $x0 $south $x1 [expr {$south + $way_height}]
    }
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master $::kit(tap) -endcap_master $::kit(tap) \
    -halo_width_x $flow(halo) -halo_width_y $flow(halo)

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every port is on the east edge. Requests and responses take the north half,
# snoops and snoop replies the south half, and the clock, reset and test pins
# sit in the middle beside the clock pin.
set request  [place_ports_matching {req_* rsp_*}]
set snoop    [place_ports_matching {snp_* srp_*}]
set control  [place_ports_matching {rst_n test_mode scan_en scan_in* scan_out* bist_*}]
set gap 2.0
set control_half [expr {0.25 * ([llength $control] + 1)}]

place_edge_pins clk east $flow(pin_layer) $middle $middle
place_edge_pins [lrange $control 0 [expr {[llength $control] / 2 - 1}]] east $flow(pin_layer) \
    [expr {$middle - $control_half}] [expr {$middle - 0.5}]
place_edge_pins [lrange $control [expr {[llength $control] / 2}] end] east $flow(pin_layer) \
    [expr {$middle + 0.5}] [expr {$middle + $control_half}]
place_edge_pins $request east $flow(pin_layer) \
    [expr {$middle + $control_half + $gap}] [expr {$north - $gap}]
place_edge_pins [lreverse $snoop] east $flow(pin_layer) \
    [expr {$south + $gap}] [expr {$middle - $control_half - $gap}]

set placed [llength [concat clk $request $snoop $control]]
set ports  [llength [place_ports_matching *]]
if {$placed != $ports} {
    flow_fail "placed $placed of $ports ports"
}
