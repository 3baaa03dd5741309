# =============================================================================
# route.tcl : larawago_sf trunk rule before detailed routing
# =============================================================================

# The trunk's nets are routed wide and spaced. M6 and M7 take only widths
# from their width tables, and 0.16 um is the first above the minimum, for a
# fifth of the resistance a micron. The deck wants 0.072 um beside a wire
# that wide, and 0.096 um keeps the neighbours on their tracks. The rule is
# given only now. Under congestion the global router drops a net's rule and
# starts its rip-up iterations again (GRT-0273), which probes on the clock
# databases of runs t29 and t31 did after 11 of 12 and 7 of 8 iterations,
# so the trunk is globally routed at the default width, where the router's
# resistance weighting keeps it on the upper layers.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clk_trunk] eq "NULL"} {
    create_ndr -name clk_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.096 M7 0.096}
}
set trunk_nets [list core_clk]
foreach inst [$block getInsts] {
    if {![regexp {^clk_(entry|spine|middle|h_low|h_high|tap)[0-9]*$} [$inst getName]]} continue
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
foreach name $trunk_nets {
    assign_ndr -ndr clk_trunk -net $name
}
puts "route: [llength $trunk_nets] trunk nets under the rule clk_trunk"
