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

source flow/lib/timing_model.tcl
