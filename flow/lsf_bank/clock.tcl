# =============================================================================
# clock.tcl : lsf_bank clock tree
# =============================================================================

# Bank tree budget: 280 ps insertion and 80 ps skew at SS.
set cts(root)      BUFx12_ASAP7_75t_L
set cts(buffers)   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(cluster)   24
set cts(diameter)  60

# The tree is routed on M4 to M6, and M5 has about 19 ohm/um against the
# 51 ohm/um that the platform assumes for clock nets.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf $cts(root) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster) \
    -sink_clustering_max_diameter $cts(diameter)

# Port budgets count from the mean register arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
flow_read_sdc
repair_clock_nets
detailed_placement
estimate_parasitics -placement
