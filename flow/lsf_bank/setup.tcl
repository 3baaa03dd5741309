# =============================================================================
# setup.tcl : lsf_bank flow settings
# =============================================================================

set flow(design)     lsf_bank
set flow(sdc)        constraints/lsf_bank.sdc
set flow(period_ps)  943
set flow(corners)    {SS}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The bank's sources are the file list of its design description, so that a
# change to a top-level unit never starts the bank's flow again.
set design_json [open designs/lsf_bank.json]
regexp {"files": *\[([^]]*)\]} [read $design_json] -> design_files
set flow(rtl) [regexp -all -inline {rtl/[A-Za-z0-9_]+\.sv} $design_files]
close $design_json
set flow(macros)     {fakeram_256x64 fakeram7_256x32}
set flow(gate_min)   8
source flow/lsf_bank/macro_lef.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set flow(utilization)  0.52
set flow(die_margin)   1.08
set flow(channel)      9.5
set flow(halo)         2.0
# Signals stay on M5 and below. M6 carries only the supply straps, which are
# the bank's supply pins, so the top can route across the bank on M6 and M7.
# With M6 obstructed the top's global route overflowed by 52,352 over the
# banks, and with M6 open by 873 (run top-21).
set flow(max_layer)    M5
set flow(abstract_open) M6
set flow(min_layer)    M2
set flow(clock_layer)  M4
set flow(pin_layer)    M4
set flow(orientations) {*way_ram* {R180 MX} *repl_ram* MY}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set flow(scan_enable)  scan_en
set flow(test_mode)    test_mode
set flow(scan_in)      scan_in
set flow(scan_out)     scan_out
set flow(scan_chains)  4
set flow(scan_band)    4.32

# scan_en and the test enable reach 4,851 flops and 58 clock gates, so they
# are rebuilt as buffer trees before placement.
set flow(scan_tree)    {BUFx4_ASAP7_75t_L 24}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set flow(density)      0.60
set flow(routability)  1
set flow(repair_tns)   100
set flow(slvt_limit)   0.25

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# From the clock tree on, every stage repairs and reports at both corners.
# Hold inside the bank reads 4 to 6 ps worse in the top's flat timing, and
# at FF it fell by 9 ps from global route to extraction, so repair aims at
# 18 ps and the final stage must keep 6 ps at each corner. A margin of 25 ps
# asked for over 5,000 hold buffers, past the resizer's limit.
set flow(clock_corners) {SS FF}
set flow(hold_margin)   18
set flow(hold_final)    6
set flow(setup_margin)  10

# The placement estimate put a way select net of 129 loads at 0.13 ns of
# slew, and sign-off measured 0.39 ns after routing (run bank-07). A fanout
# limit of 32 cured most of it but cost 7 ps of setup (bank-08), so slew is
# repaired again on the global route's parasitics. At 20% under the limit,
# the way select of 98 loads behind place1731 still read 0.3226 ns at SS and
# 0.3648 ns at FF after extraction (run bank-12), 26% over its global route
# estimate, so the margin is 35%, and the eco stage repairs what extraction
# still finds over the limit.
set flow(slew_margin)     35
set flow(eco_slew_margin) 10

# Run bank-09 ended 1.4 ps short of setup at SS after extraction, so the
# final stage swaps the threshold flavor of the cells on every path under
# 5 ps.
set flow(eco_setup_margin) 5

# Hold under the final stage's 6 ps after extraction is repaired on the
# routed layout, with buffers that are routed in place.
set flow(eco_hold_margin) 8

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

set flow(route_iterations) 64
