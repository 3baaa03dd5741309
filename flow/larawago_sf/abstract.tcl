# =============================================================================
# abstract.tcl : bank LEF abstract and one Liberty view
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/flow.tcl

# The bank's setup writes its SRAM LEF copies under flow(out).
set out       $::env(FLOW_OUT)/bank
set flow(out) $out
file mkdir $out
source flow/lsf_bank/setup.tcl

set corner   $::env(ABSTRACT_CORNER)
set bank_odb $::env(BANK_ODB)

set_thread_count $::env(NUM_CORES)
kit_read $flow(macros) $corner
read_db $bank_odb

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The view is written without the port driver, because write_timing_model
# folds the clock port's driving cell into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $flow(sdc)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

kit_rc
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $flow(design)_$corner -cell_name $flow(design) \
    $out/$flow(design)_$corner.lib
puts "abstract: $out/$flow(design)_$corner.lib"

if {$corner eq "SS"} {
    flow_write_abstract $out/$flow(design).lef
    puts "abstract: $out/$flow(design).lef"
}
