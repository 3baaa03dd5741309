# =============================================================================
# macro_lef.tcl : fakeram LEF copies with obstructions clear of the pins
# =============================================================================

# The kit's fakeram LEFs cover M1 to M4 of the whole macro with one
# obstruction each, pins included. The copies in the build folder start those
# obstructions back from the pin edge (x = 0), so that the router can end a
# wire on a pin. M4 starts 0.096 um in, the pin depth (0.024 um) and M4's
# spacing to wide metal (0.072 um), since the tech LEF sets USEMINSPACING OBS
# OFF and so ranks an obstruction at its drawn width. M1 to M3 start 0.048 um
# in, where the macro's own M4 supply shapes begin.
set flow(obs_setback) {M1 0.048 M2 0.048 M3 0.048 M4 0.096}

proc macro_lef_copy {name} {
    set source $::kit(dir)/lef/$name.lef
    set target $::flow(out)/lef/$name.lef
    set in [open $source]
    set lines [split [read $in] \n]
    close $in

    set section ""
    set layer ""
    set pin_depth 0.0
    set moved {}
    set out {}
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set section pin; set supply 0 }
        if {$section eq "pin" && [regexp {USE\s+(POWER|GROUND)} $line]} { set supply 1 }
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {}
        set rect [regexp -inline {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line]
        if {[llength $rect]} {
            lassign $rect - indent x0 y0 x1 y1
            if {$section eq "pin" && !$supply} {
                if {$x0 != 0} { flow_fail "$name pin $pin does not touch the west edge" }
                set pin_depth [expr {max($pin_depth, $x1)}]
            }
            if {$section eq "obs" && [dict exists $::flow(obs_setback) $layer]} {
                set setback [dict get $::flow(obs_setback) $layer]
                if {$x0 != 0 || $x1 <= $setback} {
                    flow_fail "$name obstruction on $layer is not the full-width one that the copy expects"
                }
                set line [format "%sRECT %.3f %s %s %s ;" $indent $setback $y0 $x1 $y1]
                dict incr moved $layer
            }
        }
        lappend out $line
    }

    foreach {layer setback} $::flow(obs_setback) {
        if {![dict exists $moved $layer]} { flow_fail "$name has no $layer obstruction to start back" }
        if {$pin_depth >= $setback} { flow_fail "$name pins reach $pin_depth um, past the $layer setback" }
    }

    # An unchanged copy keeps its date, so that make does not stream the GDS again.
    set text [join $out \n]
    if {[file exists $target]} {
        set file [open $target]
        set same [expr {[read $file] eq $text}]
        close $file
        if {$same} { return $target }
    }
    file mkdir [file dirname $target]
    set part $target.[pid]
    set file [open $part w]
    puts -nonewline $file $text
    close $file
    file rename -force $part $target
    return $target
}

# Every read of a macro LEF in the bank's sessions takes the copy.
proc kit_macro_lef {name} { return [macro_lef_copy $name] }
