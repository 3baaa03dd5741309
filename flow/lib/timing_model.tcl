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

# Input slew limit
# The model's checks are scalar, taken with an ideal edge at the port, so
# they hold only for a sharp edge. A 270 ps edge at a bank's scan input
# left 25 ps less setup in flat timing than the view gave (run t39). Every
# data input therefore carries a transition limit, which the parent's
# repair and its electrical check both honor.
set input_slew_limit 100
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set library [open $views/${design}_$corner.lib.part]
set lines [split [read $library] \n]
close $library
set limited {}
set group ""
foreach line $lines {
    regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)\s*\{} $line -> group
    lappend limited $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $group ni $clock_ports} {
        lappend limited "${indent}max_transition : $input_slew_limit;"
    }
}
set library [open $views/${design}_$corner.lib.part w]
puts -nonewline $library [join $limited \n]
close $library

file rename -force $views/${design}_$corner.lib.part $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

if {$corner eq "SS"} {
    flow_write_abstract $views/$design.lef.part
    file rename -force $views/$design.lef.part $views/$design.lef
    puts "views: $views/$design.lef"
}
