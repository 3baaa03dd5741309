# =============================================================================
# pdn.tcl : lsf_bank power grid, M1 to M6
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------

# The M6 straps are the block's supply pins, which the top joins from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The macros take their supply on M4 rails, and every lookup reads all nine,
# so M5 runs at half the core pitch over them. The 0.3 um halo clears core
# straps that would straddle a macro edge, and the pin channels keep the core
# pitch alone. An offset of 1.0 um keeps the last M5 pair over the M4 pins,
# which stop 48 nm short of the macro edge.
define_pdn_grid -name rams -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen
