# =============================================================================
# map.tcl : generic synthesis and mapping to ASAP7 cells
# =============================================================================

# Both levels map the same way; each script adds its own steps before the
# call and after it.
proc map_to_cells {out flop_lib liberty_args dont_use_args} {
    global flow

    # No adder map, so ABC sees the Kogge-Stone carry logic instead of FAx1 chains.
    # Read-address registers stay out of the inferred memories' read ports.
    # Merged into them, they came back from memory mapping as unnamed copies,
    # 56 at the top, and sign-off's register match against the RTL then
    # failed on every register that they feed (run top-28).
    synth -flatten -top $flow(design) -noabc -nordff \
        -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
    chformal -remove
    delete t:\$print
    yosys rename -wire
    opt -purge

    # The gate's SE pin is tied low here and moved to the test enable by the
    # scan step, so that gated registers shift in test.
    clockgate -pos $::kit(icg) ENA:CLK:GCLK -tie_lo SE -min_net_size $flow(gate_min)

    dfflibmap -liberty $flop_lib {*}$dont_use_args
    opt
    setundef -zero

    set constraints [open $out/abc.constr w]
    puts $constraints "set_driving_cell [lindex $::kit(buffer) 0]"
    puts $constraints "set_load 3.898"
    close $constraints

    abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
        {*}$liberty_args {*}$dont_use_args \
        -constr $out/abc.constr -D $flow(period_ps)
}
