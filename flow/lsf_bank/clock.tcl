# =============================================================================
# clock.tcl : lsf_bank clock gates and clock tree
# =============================================================================

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Synthesis gives each enable one gate, of up to 289 registers, and the tree
# builder balances gates on a tree apart from the registers, 60 to 150 ps
# early. Split into copies of at most 20 registers, each gate ends its branch
# at the depth of a leaf buffer. The SRAM gates drive a 25 fF clock pin and
# are sized up, since ICGx1 gave 290 ps of slew there. With the clock nets
# held to M5, a copy whose registers spanned 40 to 65 um gave 63 ps of
# clock slew at TT against 60 (run bank-10), so the copies span 30 um at most.
clock_split_gates 20 ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL 30

# ---------------------------------------------------------------------------
# Scan and test enables
# ---------------------------------------------------------------------------

# The enable trees were built by name before placement, so a leaf of the test
# enable now reaches the copies of its gates all over the bank (SE slew
# 0.6 ns at SS), and some scan enable leaves span the bank too. Both are built
# again by place, and the SRAM gates, whose SE the RTL drives from one OR
# gate, get a tree of their own.
foreach net [scan_own_gate_enables] {
    scan_place_tree $net BUFx4_ASAP7_75t_L 8
}
scan_place_tree scan_test_enable BUFx4_ASAP7_75t_L 8
scan_place_tree [[scan_port_net $flow(scan_enable)] getName] BUFx4_ASAP7_75t_L 24
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# Bank tree budget: 280 ps insertion and 80 ps skew at SS. The same tree in
# LVT reached 275 ps, and in SLVT 237 ps. Only the clock net itself is built,
# so that no buffer is put behind a gate. The tree is routed on M4 and M5, and
# M5 has about 19 ohm/um against the 51 ohm/um that the platform assumes.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets clk -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60

# Port budgets count from the mean register arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
flow_read_sdc
repair_clock_nets
detailed_placement
estimate_parasitics -placement
