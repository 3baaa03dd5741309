# =============================================================================
# views.tcl : larawago_sf hand-off views at one corner
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/flow.tcl

set flow(block) larawago_sf
set flow(out)   $::env(VIEW_WORK)
set corner      $::env(VIEW_CORNER)
set views       $::env(VIEW_DIR)
source flow/larawago_sf/setup.tcl

# The bank views are those that the run's own stages read.
set flow(bank_views) $::env(VIEW_BANK)
set design $flow(design)

set_thread_count $::env(NUM_CORES)
kit_read $flow(macros) $corner
read_db $::env(VIEW_ODB)
read_spef $views/${design}_$corner.spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The view is written without the port driver, because write_timing_model
# folds the clock port's driving cell into every arc.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
flow_read_sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib.part
file rename -force $views/${design}_$corner.lib.part $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

if {$corner eq "SS"} {
    flow_write_abstract $views/$design.lef.part
    file rename -force $views/$design.lef.part $views/$design.lef
    puts "views: $views/$design.lef"
}
