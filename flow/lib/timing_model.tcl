# =============================================================================
# timing_model.tcl : block timing model and abstract at one corner
# =============================================================================

# Sourced by a level's views script once the database and its parasitics
# are read, with views, design and corner set.

# The view is written without the port driver, because write_timing_model
# folds the clock port's driving cell into every arc.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
flow_read_sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib.part
file rename -force $views/${design}_$corner.lib.part $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

if {$corner eq "SS"} {
    flow_write_abstract $views/$design.lef.part
    file rename -force $views/$design.lef.part $views/$design.lef
    puts "views: $views/$design.lef"
}
