# =============================================================================
# clock.tcl : larawago_sf clock gates, trunk and clock tree
# =============================================================================

# Trunk budget: 300 ps with the clock mux, 595 ps cap from the top pin with
# the bank's own tree, and 100 ps skew across the block.

set block    [ord::get_db_block]
set geometry [top_geometry]
dict with geometry {}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# As in the bank, each gate ends its branch at the depth of a leaf buffer.
# The link and snoop registers behind one gate lie along a whole edge, and
# gates whose registers spanned up to 280 um gave 190 ps of clock slew, so
# the copies also span at most 40 um.
clock_split_gates 20 ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL 40

# The enable trees were built by name before placement, so after the split a
# leaf of the test enable reached gate copies across the die, and sign-off
# read up to 8.3 ns of slew at their SE pins (run top-28). Both trees are
# built again by place, as in the bank.
scan_place_tree scan_test_enable BUFx4_ASAP7_75t_L 8
scan_place_tree [[scan_port_net $flow(scan_enable)] getName] BUFx4_ASAP7_75t_L 24

# The root of scan_en spans the die, and run t37 read 3.04 ns at a
# second-level buffer and 2.77 ns at the test enable's gate. The test
# controls' nets are repaired here with their case analysis lifted.
set controls [get_ports $flow(slew_controls)]
estimate_parasitics -placement
unset_case_analysis $controls
repair_design -slew_margin 20 -cap_margin 20

# The resizer models every wire with M7 (signal_rc_layer), while nothing
# times the control nets and the router put them low: run t39's net17224,
# 228 um across its three pins, was routed over 467 um, 84% of it on M2
# and M3, and extraction read 1.19 ns at its far load, which the eco
# stage's repair on the extraction left as it was. The control trees alone
# are repaired once more with a bound on their wire length, every other net
# held by dont-touch meanwhile.
set tree [scan_control_nets $flow(slew_controls)]
set held {}
foreach net [$block getNets] {
    if {[dict exists $tree [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
set before [llength [$block getInsts]]
repair_design -max_wire_length $flow(control_max_wire) -slew_margin 20 -cap_margin 20
foreach net $held { $net setDoNotTouch 0 }
puts "clock: [dict size $tree] test control nets, [expr {[llength [$block getInsts]] - $before}] buffers added for wires over $flow(control_max_wire) um"
set_case_analysis 0 $controls
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# The trunk is built from the leaves back to the clock mux, each buffer taking
# its loads off the clock net. Buffers stand one bank pitch (149 um) apart
# on the spine, since at 75 um each stage cost 40 to 60 ps at SS, mostly the
# buffer's own delay (run top-10).
set ::trunk(cell) BUFx16f_ASAP7_75t_SL
set core_clk   [$block findNet core_clk]
if {$core_clk eq "NULL"} { flow_fail "net core_clk not found" }

set spine_x [place_microns [expr {[lindex $bank_x 0] + $bank_w + $spine / 2}]]
set south_y [place_microns [expr {$south / 2}]]
set row_y {}
set channel_y {}
for {set row 0} {$row < 4} {incr row} {
    set base [lindex $bank_y $row]
    lappend row_y [place_microns [expr {$base + $bank_h / 2}]]
    lappend channel_y [place_microns [expr {$base + $bank_h + $middle / 2}]]
}
set middle_y [lindex $channel_y 1]

# Adds a trunk buffer at x y that takes the given loads off core_clk and
# returns its input pin. insert_buffer may add a number to the names given,
# so the buffer is found as the new driver of the first load.
proc trunk_buffer {name x y loads} {
    insert_buffer -buffer_cell $::trunk(cell) -net core_clk -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name ${name}_out
    return [trunk_driver [lindex $loads 0]]/A
}

proc trunk_driver {pin} {
    set block [ord::get_db_block]
    set inst  [$block findInst [file dirname $pin]]
    set net   [[$inst findITerm [file tail $pin]] getNet]
    return [[[$net getFirstOutput] getInst] getName]
}

# The top's registers and gates form one group for each half of a
# horizontal channel and one for the spine beside each bank row. A tree over
# a whole row (286 by 150 um) spread its registers over 172 ps at SS, its
# far corners in the channels being the latest (run top-21), while a channel
# half is 143 by 12 um. Each group's root stands at the centre of its sinks.
set spine_x0 [expr {[lindex $bank_x 0] + $bank_w}]
set spine_x1 [lindex $bank_x 1]
set bank_pins {}
set group_sinks [dict create]
set group_registers [dict create]
set group_x [dict create]
set group_y [dict create]
foreach iterm [$core_clk getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend bank_pins $name
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set channel 4
    set beside ""
    for {set row 0} {$row < 4} {incr row} {
        set base [lindex $bank_y $row]
        if {$y < $base} {
            set channel $row
            break
        }
        if {$y < $base + $bank_h} {
            set beside $row
            break
        }
    }
    if {$beside ne ""} {
        set group spine$beside
        if {$x < $spine_x0 || $x > $spine_x1} {
            set channel [expr {$y < [lindex $bank_y $beside] + $bank_h / 2 ? $beside : $beside + 1}]
            set group channel${channel}_[expr {$x < $spine_x0 ? "west" : "east"}]
        }
    } else {
        set group channel${channel}_[expr {2 * $x < $die_w ? "west" : "east"}]
    }
    dict lappend group_sinks $group $name
    dict lappend group_x $group $x
    dict lappend group_y $group $y

    # Registers behind a gate count for the group's mean arrival.
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            dict lappend group_registers $group [[$load getInst] getName]/[[$load getMTerm] getName]
        }
    } else {
        dict lappend group_registers $group $name
    }
}
if {[llength $bank_pins] != 8} { flow_fail "core_clk reaches [llength $bank_pins] bank clock pins, not 8" }
puts "clock: core_clk drives [llength $bank_pins] bank clock pins"

# A group's root is a cell outside the tree's buffer list, because CTS skips
# a net that one of its own buffers drives (CTS-0105).
set group_roots [dict create]
set group_nets {}
dict for {group sinks} $group_sinks {
    set xs [dict get $group_x $group]
    set ys [dict get $group_y $group]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / 1000.0}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / 1000.0}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net core_clk -load_pins $sinks \
        -location [list $x $y] -buffer_name clk_${group}_root -net_name clk_${group}
    set root [trunk_driver [lindex $sinks 0]]
    dict set group_roots $group $root
    lappend group_nets [[[[$block findInst $root] findITerm Y] getNet] getName]
    puts [format "clock: group %s has %d sinks and %d registers under %s at (%.1f, %.1f)" \
        $group [llength $sinks] [llength [dict get $group_registers $group]] $root $x $y]
}

# Each tap drives the two bank pins of its row and nothing else. A group
# buffer stands beside it on the same H arm and drives the roots of the
# groups nearest the row: its spine group and the channel below it. Row 3
# has a second group buffer for the north channel, since one buffer for all
# five roots left channels 3 and 4 late by 19 to 27 ps (run t30). In run top-28 the H buffers also drove the
# group roots across the channels, and those arms took 53 to 69 ps of wire
# with 190 to 225 ps of slew at SS, against 29 ps on an arm without them.
proc group_roots_of {roots names} {
    set pins {}
    foreach name $names {
        if {[dict exists $roots $name]} { lappend pins [dict get $roots $name]/A }
    }
    return $pins
}

set taps [dict create]
for {set row 0} {$row < 4} {incr row} {
    set feeds [list [list spine$row channel${row}_west channel${row}_east]]
    if {$row == 3} { lappend feeds {channel4_west channel4_east} }
    foreach groups $feeds {
        set pins [group_roots_of $group_roots $groups]
        if {[llength $pins]} {
            dict lappend taps [expr {$row / 2}] [trunk_buffer clk_groups$row $spine_x [lindex $row_y $row] $pins]
        }
    }
    set pins [list u_bank[expr {2 * $row}]/clk u_bank[expr {2 * $row + 1}]/clk]
    dict lappend taps [expr {$row / 2}] [trunk_buffer clk_tap$row $spine_x [lindex $row_y $row] $pins]
}

# Balanced H from the spine's middle, each half one bank pitch from it
set low  [trunk_buffer clk_h_low  $spine_x [lindex $channel_y 0] [dict get $taps 0]]
set high [trunk_buffer clk_h_high $spine_x [lindex $channel_y 2] [dict get $taps 1]]
set load [trunk_buffer clk_middle $spine_x $middle_y [list $low $high]]

# Up the spine from the south channel, which runs west to the mux
foreach {name y} [list clk_spine1 [lindex $channel_y 0] clk_spine0 $south_y] {
    set load [trunk_buffer $name $spine_x $y [list $load]]
}

# The mux would drive the south channel's 143 um of wire itself, about
# 38 fF, which takes its strongest cell 103 ps and 196 ps of slew at SS. A
# buffer beside it takes that load.
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set entry_x [expr {[place_microns [[$pin getBBox] xMin]] + 2.0}]
set load [trunk_buffer clk_entry $entry_x $south_y [list $load]]

# The mux stands at the clock pins. Synthesis maps it to a small AND-OR
# cell, which gave 235 ps of slew on the trunk (run top-10), so it takes
# the two-fold drive in SLVT.
set mux [[$core_clk getFirstOutput] getInst]
set strong [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] x2_ASAP7_75t_SL]
set master [[ord::get_db] findMaster $strong]
if {$master eq "NULL"} { flow_fail "no cell $strong for the clock mux" }
$mux swapMaster $master
puts "clock: mux [$mux getName] is $strong"
$mux setLocation [[$pin getBBox] xMin] [place_dbu $south_y]
$mux setPlacementStatus PLACED
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Tree of the top's own registers
# ---------------------------------------------------------------------------

# Only the group nets are built, so the trunk is not buffered again and no
# buffer is put behind a gate. The tree builder treats the gates' clock pins
# as macro pins, which it clusters four at a time over up to 274 um by
# default, and their arrivals then spread over 470 to 710 ps at SS (run
# top-21). Clusters of eight gates within 40 um gave 463 to 659 ps at the
# registers. M5 has about 22 ohm/um (the block's layer figures) against the
# 51 ohm/um that the platform assumes. The trees get no wider rule, since
# the global router drops such a rule under congestion and then starts its
# rip-up iterations again (GRT-0273, probes on runs t29 and t31).
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $group_nets -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 24 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 40

# Port budgets count from the mean register arrival, so the constraints are
# read again once the tree exists, on the placement estimate.
set ::clock_tree_built 1
estimate_parasitics -placement
flow_read_sdc
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Balance to the banks
# ---------------------------------------------------------------------------

# The groups are balanced here on the placement estimate, and again by the
# global route stage on its own parasitics.
source flow/larawago_sf/balance.tcl
balance_leaves $group_roots 4 {estimate_parasitics -placement}
set pending [balance_groups $group_roots $group_registers 24 {estimate_parasitics -placement}]

# A group left between two steps of one delay buffer stays, since the global
# route stage balances it again.
set bank [bank_register_arrival]
foreach group $pending {
    set offset [expr {[group_arrival [dict get $group_registers $group]] - $bank}]
    puts [format "clock: group %s left %.1f ps from the banks" $group $offset]
    if {abs($offset) > 2 * $::trunk(window_ps)} {
        flow_fail "group $group is [format %.1f $offset] ps from the banks after the balance"
    }
}
