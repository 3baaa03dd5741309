# =============================================================================
# groute.tcl : larawago_sf clock groups balanced on the global route
# =============================================================================

# The placement estimate put every group within 12 ps of the banks, and
# extraction then read 106 ps between two groups of one snoop response
# buffer (run top-28). The groups are therefore balanced again on the global
# route's parasitics, with the calibrated layer figures.
source flow/larawago_sf/balance.tcl

set block [ord::get_db_block]
set roots [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^clk_(.+)_root[0-9]*$} [$inst getName] -> group]} continue
    dict set roots $group [$inst getName]
    dict set registers $group [group_sinks $inst]
}
if {[dict size $roots] < 14} { flow_fail "only [dict size $roots] clock group roots found" }

set refresh {
    global_route -end_incremental {*}[groute_options]
    estimate_parasitics -global_routing
    global_route -start_incremental {*}[groute_options]
}
global_route -start_incremental {*}[groute_options]
set pending [balance_groups $roots $registers 6 $refresh]
global_route -end_incremental {*}[groute_options]

# The estimator keeps every net that the balance edited as invalid, and only
# the placement estimate clears that list. Without it the repair that follows
# stops with EST-0104 (run t35).
estimate_parasitics -placement
estimate_parasitics -global_routing
if {[llength $pending]} { puts "clock: groups $pending still outside the window after 6 steps" }
flow_report_corners groute_balanced $flow(loaded_corners)
