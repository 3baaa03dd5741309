# =============================================================================
# setup.tcl : larawago_sf flow settings
# =============================================================================

set flow(design)     larawago_sf
set flow(sdc)        constraints/larawago_sf.sdc
set flow(period_ps)  943
set flow(corners)    {SS FF}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# lsf_bank stays a black box that the bank abstract fills, so the bank
# sources are parsed but never elaborated here.
set flow(rtl)        [lsort [glob rtl/*.sv]]
set flow(rtl_first)  rtl/lsf_pkg.sv
set flow(blackboxes) {lsf_bank}
set flow(keep)       {lsf_link_in lsf_router lsf_rsp_merge lsf_snoop_fanout lsf_srp_route}
set flow(keep_registers) {lsf_reset}
# The spine's data registers load opcode bit 3 of the bank's response and
# snoop as a constant 0 (lsf_spine). Yosys folds such a register into the
# constant, while the RTL's register starts at a random value, so sign-off's
# RTL comparison found eight outputs different in cycle 0 and left 56
# registers behind them to random simulation (run t39). Each entry names a
# module, its register, the package parameter of its width and the bit that
# synth.tcl keeps as a register.
set flow(constant_bits) {
    lsf_spine rsp_data_out BANK_RSP_W 3
    lsf_spine snp_data_out BANK_SNP_W 3
}
set flow(macros)     {}
set flow(bank_macros) {fakeram_256x64 fakeram7_256x32}
set flow(gate_min)   8

# ---------------------------------------------------------------------------
# Bank abstract
# ---------------------------------------------------------------------------

# The views sit in the run's own folder, so that a second build folder
# carries its own bank.
set flow(bank)       lsf_bank
set flow(bank_views) [expr {[info exists ::env(FLOW_OUT)] ? "$::env(FLOW_OUT)/bank" : "build/larawago_sf/bank"}]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set flow(channel)    12.0
set flow(halo_x)     1.08
set flow(halo_y)     0.54
set flow(min_layer)  M2
set flow(max_layer)  M7
set flow(clock_layer) M4

# Bank b stands in row b / 2, counted from the south edge, and in column
# b % 2. The west column is R0 and the east column MY, so that both port
# edges face the spine.
set flow(orientations) {
    *bank*0* R0  *bank*1* MY  *bank*2* R0  *bank*3* MY
    *bank*4* R0  *bank*5* MY  *bank*6* R0  *bank*7* MY
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set flow(pin_hor)    {M4 M6}
set flow(pin_ver)    M5

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set flow(tap_distance) 25

# Supply bumps of both rails share one array. A bump is fed on every M9
# strap of its rail under a 16 um pad, so a feed point may stand up to
# bump_reach from its site's centre.
set flow(bump_pitch)   50.0
set flow(bump_reach)   8.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set flow(scan_enable)  scan_en
set flow(test_mode)    test_mode

# The top's own flops form four chains on scan_in[35:32] and scan_out[35:32].
# Bits 31 to 0 belong to the banks' chains, which the RTL wires through.
set flow(scan_in)      scan_in
set flow(scan_out)     scan_out
set flow(scan_chains)  4
set flow(scan_first)   32
set flow(scan_band)    4.32

# The top's flops stand in the channels, so its chains run in columns and
# their links stay inside the channels.
set flow(scan_direction) vertical

# scan_en and the test enable are rebuilt as buffer trees after the swap,
# so that nets of 12,500 and 218 loads do not pull the placement together.
set flow(scan_tree)    {BUFx4_ASAP7_75t_L 24}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set flow(density)      0.55
set flow(place_script) flow/larawago_sf/spine.tcl
set flow(slvt_limit)   0.25

# In routability mode the placer of the top spent most of its run inflating
# cells, with 78% of its tiles over capacity throughout. The top therefore
# places for timing and wirelength only.
set flow(routability)  0
set flow(repair_tns)   100

# With the placer's default, its second repair came at an overflow of 0.19,
# the 1,754 buffers that it inserted there made the placement diverge, and
# the placer went back to a snapshot at 0.22. About 2,300 cells then still
# stood over the banks, and legalization put most of them into the spine
# beside the bank rows (run t48). A second repair at 0.40 leaves the placer
# time to spread its buffers into the channels, and it reaches 0.10.
set flow(gplace_options) {-timing_driven_net_reweight_overflow {64 40}}

# Estimates use M7. The global router assigns a net's segments to the layers
# with the fewest vias unless told to weigh resistance, and on the clock
# database of run top-24 it put long link nets and the trunk on M2 to M5:
# -984 ps on its parasitics, bank clock pins at 758 to 833 ps. With
# -resistance_aware the same database gave -54 ps and 388 to 419 ps. An M5
# estimate instead (runs top-25 and top-26) cost 62 ps at placement, and its
# global route had not reached zero overflow after 40 iterations.
set flow(signal_rc_layer) M7
set flow(groute_options)  {-resistance_aware}

# Wire resistance (kohm/um) and capacitance (fF/um) of M4 to M7 as the
# extraction of the routed top read them (run top-28). Resistance and the
# M6 and M7 capacitance are medians over nets that run at least 50 um and
# mostly on one layer, and the M4 and M5 capacitance a least-squares fit over
# all nets of that length. The kit's figures come from small blocks. On the
# top, extraction read up to 1.47 times the kit's resistance and 1.33 times
# its capacitance (M6), since the long link nets run in dense bundles. With
# the kit's figures the global route of top-28 read -17 ps at SS and its
# extraction -204 ps. With these figures the same global route reads
# -216 ps (TNS -39.2 ns) and FF hold -27.6 ps, against -22.6 ns and
# -26.9 ps extracted.
set flow(layer_rc) {
    M4  0.0248  0.199
    M5  0.0223  0.193
    M6  0.0175  0.235
    M7  0.0146  0.180
}

# ---------------------------------------------------------------------------
# Clock tree, repair and routing
# ---------------------------------------------------------------------------

set flow(clock_corners)    {SS FF}
set flow(groute_script)    flow/larawago_sf/groute.tcl

# After 12 rip-up iterations on t29's clock database, 108 edges overflowed
# by one, all within 20 um of the spine, 16 of them at zero capacity in the
# bank pin strips, where a pin's global cell lies in the bank's obstruction.
# Later iterations took 1 to 5 minutes each, and run t29 had not converged
# after 47 of them. Up to 200 overflowing edges are left to the detailed
# router, which must end with no marker, and every later call of the router
# accepts overflow as well. A stop after 25 left 3 or 4 edges and a route
# with 9% more wire and the clock 100 ps later (t36, t36b), while the same
# database converged after 28 iterations to t35's figures, so the router
# now stops after 50.
set flow(groute_iterations) 50
set flow(groute_overflow)   200
lappend flow(groute_options) -allow_congestion
set flow(route_script)     flow/larawago_sf/route.tcl
set flow(hold_margin)      10
set flow(setup_margin)     5
set flow(route_iterations) 64

# The reference register of the port budgets is chosen on the stage's own
# parasitics once the tree stands.
set flow(budget_parasitics) 1

# Hold at the global route ended 1 ps short at FF (run top-28). Hold under
# 5 ps after extraction is repaired on the routed layout, and paths under
# 5 ps of setup get faster threshold flavors in place.
set flow(eco_hold_margin)  5
set flow(eco_setup_margin) 5

# Run t41's hold repair on the global route took two hours for 2 buffers
# (FF -13.4 ps before it), since each delay that it tried rerouted its net.
# Hold above -30 ps there is left to the eco stage's repair.
set flow(groute_hold_floor) -30

# Run t39's final stage left two input paths at +0.1 ps with no cell left
# to swap, and sign-off read -0.8 ps on them. Paths under 10 ps on the
# extraction are sized and buffered in the eco stage, before its route. On
# t39's filled database that took setup from -34.4 to +5.3 ps in 17 s, and
# the hold repair after it left setup +8.0 ps and hold +5.0 ps (a probe).
set flow(eco_setup_repair) 10

# The resizer models wires with M7 (signal_rc_layer), and on t39's filled
# database the eco stage's slew repair left 47 misses, most of them on
# snoop fan-out nets of 41 to 48 loads routed on the lower layers. With M3
# for its model during that repair alone, 13 were left, and one step of
# drive strength on their drivers took them to the 2 pins of one test
# control net (probes on that database), which the clock stage now bounds.
set flow(eco_slew_rc_layer) M3

# The eco stage's route keeps the kit's spacing beside the trunk's wide
# wires by eco_route.tcl, which reads both from the kit's layers.
set flow(eco_route_script) flow/larawago_sf/eco_route.tcl
set flow(eco_slew_margin)  10

# Func mode holds scan_en and test_mode constant, so no repair touches their
# nets, while sign-off holds them to the slew limit in both modes. The clock
# stage and the eco stage repair them with their case analysis lifted. After
# the clock stage's repair alone, run t39 still read up to 1.19 ns at
# sign-off, and the eco stage's repair on its extraction left 47 misses
# where the stage had left 59.
set flow(slew_controls) [list $flow(scan_enable) $flow(test_mode)]

# The clock stage bounds the wires of the test control trees (clock.tcl):
# 80 um across their pins, about 160 um routed on the lower layers.
set flow(control_max_wire) 80

# The global router of this OpenROAD blocks its highest layer over a macro
# whose obstruction reaches the layer below, so with M7 as the highest layer
# no signal could cross a bank. A one-net test over one bank showed it, and
# M7 came free with M8 added at zero capacity. The global router therefore
# sees M8 with its capacity taken away, and no signal is routed on it.
set flow(groute_cap_layer) M8

# M6 and M7 carry the long nets over the banks, where no cell needs their
# tracks, and the top's M6 use stays near 15%. With them at 0.10 the
# 3-iteration route of the placed top overflowed by 181 against 382 at 0.25,
# with no overflow left on M7 (run t48).
set flow(layer_adjust) {M6 0.10 M7 0.10}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

# Die, channels and bank origins in DBU, from the bank abstract's real size.
# Bank origins sit on the site grid in x and on both the row grid and the M4
# track grid in y, so that the bank's M4 pins land on the top's tracks. Each
# channel is the widest under the limit that keeps the next bank on the grid.
proc top_geometry {} {
    global flow
    set db   [ord::get_db]
    set bank [$db findMaster $flow(bank)]
    set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite $::kit(site)]
    if {$bank eq "NULL" || $site eq "NULL"} {
        flow_fail "bank abstract or site missing"
    }

    set step_x [$site getWidth]
    set row_h  [$site getHeight]
    set step_y $row_h
    while {$step_y % [place_dbu 0.048]} {
        incr step_y $row_h
    }

    set bank_w [$bank getWidth]
    set bank_h [$bank getHeight]
    set limit  [place_dbu $flow(channel)]

    set spine  [expr {$limit - ($bank_w + $limit) % $step_x}]
    set middle [expr {$limit - ($bank_h + $limit) % $step_y}]
    # The banks reach the west and east die edges. Cells that the placer put
    # in columns beside the banks reached the spine only across a bank, where
    # no horizontal layer is free (runs top-15 to top-19).
    set west   0
    set south  [expr {$limit / $step_y * $step_y}]
    set north  [expr {$limit / $row_h * $row_h}]

    set bank_x [list $west [expr {$west + $bank_w + $spine}]]
    set bank_y {}
    for {set row 0} {$row < 4} {incr row} {
        lappend bank_y [expr {$south + $row * ($bank_h + $middle)}]
    }

    return [dict create \
        bank_w $bank_w bank_h $bank_h bank_x $bank_x bank_y $bank_y \
        west $west spine $spine east $west south $south middle $middle north $north \
        die_w [expr {2 * $west + 2 * $bank_w + $spine}] \
        die_h [expr {$south + 4 * $bank_h + 3 * $middle + $north}]]
}

# ---------------------------------------------------------------------------
# Bank views
# ---------------------------------------------------------------------------

# The hardened bank has a LEF abstract and one Liberty view a corner, which
# kit_read does not read, so the read is extended for this block.
proc top_read_bank {corners} {
    global flow
    read_lef $flow(bank_views)/$flow(bank).lef
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_liberty -corner [string tolower $corner] $flow(bank_views)/$flow(bank)_$corner.lib
        }
    } else {
        read_liberty $flow(bank_views)/$flow(bank)_$corners.lib
    }
}

if {[info commands kit_rc] ne "" && [info commands kit_rc_stock] eq ""} {
    rename kit_rc kit_rc_stock
    proc kit_rc {} {
        kit_rc_stock
        foreach {layer resistance capacitance} $::flow(layer_rc) {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
    }
}

if {[info commands kit_read] ne "" && [info commands kit_read_cells] eq ""} {
    rename kit_read kit_read_cells
    proc kit_read {macros corners} {
        kit_read_cells $macros $corners
        top_read_bank $corners
    }
}
