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
clock_split_gates 20 ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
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

# Top registers and gates go to the tree that CTS builds below.
set top_sinks {}
set bank_pins {}
foreach iterm [$core_clk getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} { lappend bank_pins $name } else { lappend top_sinks $name }
}
if {[llength $bank_pins] != 8} { flow_fail "core_clk reaches [llength $bank_pins] bank clock pins, not 8" }
puts "clock: core_clk drives [llength $bank_pins] bank clock pins and [llength $top_sinks] top sinks"
# The root of that tree is a cell outside the tree's buffer list, because
# CTS skips a net that one of its own buffers drives (CTS-0105).
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net core_clk -load_pins $top_sinks \
    -location [list $spine_x $middle_y] -buffer_name clk_top_root -net_name top_clock
set top_root [trunk_driver [lindex $top_sinks 0]]
set top_net  [[[$block findInst $top_root] findITerm Y] getNet]

# Row taps beside the two facing bank clock pins
set taps {}
for {set row 0} {$row < 4} {incr row} {
    set pins [list u_bank[expr {2 * $row}]/clk u_bank[expr {2 * $row + 1}]/clk]
    lappend taps [trunk_buffer clk_tap$row $spine_x [lindex $row_y $row] $pins]
}

# Balanced H from the spine's middle: rows 0 and 1 from channel 1, rows 2
# and 3 from channel 3, each half one bank pitch from the middle.
set low  [trunk_buffer clk_h_low  $spine_x [lindex $channel_y 0] [lrange $taps 0 1]]
set high [trunk_buffer clk_h_high $spine_x [lindex $channel_y 2] [lrange $taps 2 3]]
set load [trunk_buffer clk_middle $spine_x $middle_y [list $low $high $top_root/A]]

# Up the spine from the south channel, which runs west to the mux
foreach {name y} [list clk_spine1 [lindex $channel_y 0] clk_spine0 $south_y] {
    set load [trunk_buffer $name $spine_x $y [list $load]]
}

# The mux stands at the clock pins. Synthesis maps it to a small AND-OR
# cell, which gave 235 ps of slew on the trunk (run top-10), so it takes
# the two-fold drive in SLVT.
set mux [[$core_clk getFirstOutput] getInst]
set strong [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] x2_ASAP7_75t_SL]
set master [[ord::get_db] findMaster $strong]
if {$master eq "NULL"} { flow_fail "no cell $strong for the clock mux" }
$mux swapMaster $master
puts "clock: mux [$mux getName] is $strong"
set pin [lindex [[$block findBTerm clk] getBPins] 0]
$mux setLocation [[$pin getBBox] xMin] [place_dbu $south_y]
$mux setPlacementStatus PLACED
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Tree of the top's own registers
# ---------------------------------------------------------------------------

# Only top_clock is built, so the trunk is not buffered again and no buffer
# is put behind a gate. M5 has about 19 ohm/um against the 51 ohm/um that the
# platform assumes.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [$top_net getName] -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 24 \
    -sink_clustering_max_diameter 60

# Port budgets count from the mean register arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
flow_read_sdc
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Balance to the banks
# ---------------------------------------------------------------------------

# The top's registers are balanced to the banks' mean register arrival at
# SS, which is the arrival at a bank clock pin plus the bank's own mean
# insertion (185 ps at SS, as sign-off measured the routed bank of run
# bank-06). Every cell and net has the same 5% derate, so the midpoint of
# early and late arrival at a pin is its late arrival over 1.05.
set ::trunk(bank_insertion_ps) 185.0

proc bank_register_arrival {} {
    set total 0.0
    foreach row {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_bank$row/clk]
        set total [expr {$total + [get_property $pin arrival_max_rise] / 1.05}]
    }
    return [expr {$total / 8 + $::trunk(bank_insertion_ps)}]
}

set delay_cell BUFx4_ASAP7_75t_SL
for {set step 0} {$step < 24} {incr step} {
    set top  [mean_clock_arrival clk ss]
    set bank [bank_register_arrival]
    puts [format "clock: mean register arrival at SS, top %.1f ps, banks %.1f ps" $top $bank]
    if {abs($bank - $top) < 12.0} break
    set root [$block findInst $top_root]
    if {$bank > $top} {
        set loads [list $top_root/A]
    } else {
        set loads [list [file dirname $low]/A [file dirname $high]/A]
    }
    set net [[[[$block findInst [file dirname [lindex $loads 0]]] findITerm A] getNet] getName]
    set box [$root getBBox]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $loads \
        -location [list [place_microns [$box xMin]] [place_microns [$box yMin]]] \
        -buffer_name clk_balance$step -net_name clk_balance${step}_out
    detailed_placement
    estimate_parasitics -placement
}
if {$step == 24} { flow_fail "top registers not balanced to the banks in 24 steps" }
