# =============================================================================
# mode_sdc.tcl : one level's constraints written out for one mode
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/flow.tcl

# The bank's setup writes its SRAM LEF copies under flow(out), so flow(out)
# is a work folder of the hand-off and never the run's own folder.
set flow(block) $::env(FLOW_BLOCK)
set flow(out)   $::env(VIEW_WORK)
set mode        $::env(VIEW_MODE)
set target      $::env(VIEW_SDC)
file mkdir $flow(out)
source flow/$flow(block)/setup.tcl
if {[info exists ::env(VIEW_BANK)]} {
    set flow(bank_views) $::env(VIEW_BANK)
}

# The kit has one set of extraction rules, so every corner reads one SPEF.
set corners {SS TT FF}
set_thread_count $::env(NUM_CORES)
kit_read $flow(macros) $corners
read_db $::env(VIEW_ODB)
foreach corner $corners {
    read_spef -corner [string tolower $corner] $::env(VIEW_SPEF)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port budgets count from the mean register arrival of the built tree.
# The written file names a register clock pin as the reference instead, and
# with all three corners loaded that register is chosen over every corner.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
flow_read_sdc

write_sdc -no_timestamp $target.body
set in [open $target.body]
set body [read $in]
close $in
file delete $target.body

set out [open $target.part w]
puts $out "# $flow(design) constraints, mode $mode, written by flow/lib/mode_sdc.tcl from $flow(sdc)"
puts -nonewline $out $body
close $out
file rename -force $target.part $target
puts "views: $target"
