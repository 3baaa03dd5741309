# =============================================================================
# views.tcl : routed block views at one corner
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/flow.tcl

set flow(block) $::env(FLOW_BLOCK)
set flow(out)   $::env(FLOW_OUT)
set corner      $::env(VIEW_CORNER)
source flow/$flow(block)/setup.tcl
set design $flow(design)
set views  [flow_path views]
file mkdir $views

set_thread_count $::env(NUM_CORES)
kit_read $flow(macros) $corner
read_db [flow_path final.odb]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_rcx_rules]
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
puts "views: $views/${design}_$corner.spef"

source flow/lib/timing_model.tcl
