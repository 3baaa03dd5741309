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
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

if {$corner eq "SS"} {
    flow_write_abstract $views/$design.lef
    puts "views: $views/$design.lef"
}
