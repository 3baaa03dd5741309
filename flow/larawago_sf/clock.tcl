# =============================================================================
# clock.tcl : larawago_sf clock tree settings
# =============================================================================

# The tree starts at the clock mux beside the southwest corner, runs along the
# south channel to the foot of the spine and up to its middle, and splits
# there into the four rows. Each row tap feeds the two facing bank clock pins
# and the top's own registers of that row.

# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

set clock(insertion_cap_ps) 595
set clock(bank_tree_ps)     280
set clock(trunk_ps)         300
set clock(skew_ps)          100

# ---------------------------------------------------------------------------
# Wires and buffers
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the trunk runs on M5
# and above at about 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

set clock(root)    BUFx24_ASAP7_75t_L
set clock(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock(root) -buf_list $clock(buffers) \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -balance_levels
set_propagated_clock [all_clocks]
