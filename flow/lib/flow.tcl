# =============================================================================
# flow.tcl : stage loading, saving and failure checks
# =============================================================================

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    error $message
}

proc flow_path {name} { return $::flow(out)/$name }

# ---------------------------------------------------------------------------
# Databases and constraints
# ---------------------------------------------------------------------------

proc flow_save {stage} {
    set target [flow_path $stage.odb]
    write_db $target.part
    file rename -force $target.part $target
    puts "saved $target"
}

# A constraint that names nothing is only a warning in OpenSTA, so the read is
# captured and any such warning stops the stage.
proc flow_read_sdc {} {
    set failed [catch {tee -quiet -variable log [list read_sdc $::flow(sdc)]} message]
    puts $log
    if {$failed} { flow_fail "reading $::flow(sdc): $message" }
    set misses [regexp -all -inline -line {^.*(?:not found|no valid objects|matches nothing).*$} $log]
    if {[llength $misses]} {
        flow_fail "constraints name missing objects:\n[join $misses \n]"
    }
}

# A block may name a layer above its highest, which the global router then
# sees at zero capacity (see the block's setup for why).
proc flow_layers {} {
    global flow
    set top $flow(max_layer)
    if {[info exists flow(groute_cap_layer)]} { set top $flow(groute_cap_layer) }
    set_routing_layers -signal $flow(min_layer)-$top -clock $flow(clock_layer)-$top
    set_global_routing_layer_adjustment $flow(min_layer)-$flow(max_layer) 0.25
    if {[info exists flow(layer_adjust)]} {
        foreach {layer value} $flow(layer_adjust) {
            set_global_routing_layer_adjustment $layer $value
        }
    }
    if {$top ne $flow(max_layer)} {
        set_global_routing_layer_adjustment $top 1.0
    }
}

# Once the tree stands, the SDC takes the register nearest the mean clock
# arrival as the reference of the port budgets, under the parasitics present
# as it is read. On run t37's final layout, the SDC read ahead of the SPEF
# took a reference 17 ps later than the one that it took on the SPEF, and
# after the global route's hold repair some input paths held 146 ps of hold
# slack at -115 ps of setup. A block that sets budget_parasitics gets its
# parasitics first, the stage's SPEF or else the placement estimate. The SPEF
# is read again after the SDC, whose output loads it would otherwise miss.
proc flow_load {stage {spef ""}} {
    read_db [flow_path $stage.odb]
    set first [expr {[info exists ::flow(budget_parasitics)]
        && [info exists ::clock_tree_built] && $::clock_tree_built}]
    if {!$first} { flow_read_sdc }
    flow_layers
    kit_rc
    if {[info exists ::flow(signal_rc_layer)]} {
        set_wire_rc -signal -layer $::flow(signal_rc_layer)
    }
    if {$first} {
        if {$spef ne ""} { eco_read_spef $spef } else { estimate_parasitics -placement }
        flow_read_sdc
    }
    if {$spef ne ""} { eco_read_spef $spef }
}

# ---------------------------------------------------------------------------
# Failure checks
# ---------------------------------------------------------------------------

# A block may list unconstrained endpoints that it accepts, as a dict of a
# port or register instance name and the reason. The list must match exactly:
# an entry that no endpoint matches fails the stage as well.
proc flow_check_constraints {} {
    tee -quiet -variable log {check_setup -verbose}
    puts $log
    set allowed [expr {[info exists ::flow(unconstrained)] ? $::flow(unconstrained) : {}}]
    set used {}
    set other {}
    set section ""
    foreach line [split $log \n] {
        if {[string trim $line] eq ""} continue
        if {![string match "  *" $line]} {
            set section $line
            if {![string match "Warning: There * unconstrained endpoint*" $line]} {
                lappend other $line
            }
            continue
        }
        if {![string match "*unconstrained endpoint*" $section]} {
            lappend other $line
            continue
        }
        set endpoint [string trim $line]
        set owner [regsub {/[^/]+$} $endpoint {}]
        if {[dict exists $allowed $endpoint]} {
            dict set used $endpoint 1
        } elseif {$owner ne $endpoint && [dict exists $allowed $owner]} {
            dict set used $owner 1
        } else {
            lappend other $endpoint
        }
    }
    set unused {}
    foreach name [dict keys $allowed] {
        if {![dict exists $used $name]} { lappend unused $name }
    }
    if {[llength $other]} {
        flow_fail "check_setup reports unconstrained or unclocked logic:\n[join [lrange $other 0 19] \n]"
    }
    if {[llength $unused]} {
        flow_fail "[llength $unused] accepted endpoints not reported, first: [lrange $unused 0 9]"
    }
    if {[dict size $used]} {
        puts "constraints: check_setup clean but for [dict size $used] accepted endpoints"
    } else {
        puts "constraints: check_setup clean"
    }
}

# Macros must lie inside the core, on the site and row grid, clear of each
# other, and in an orientation that the block allows. The orientations are
# given as pairs of an instance pattern and a list of orientations, and a
# pattern that matches no macro is an error too.
proc flow_check_macros {orientations} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set row   [lindex [$block getRows] 0]
    set site  [$row getSite]
    set site_width  [$site getWidth]
    set row_height  [$site getHeight]
    set origin_x [$core xMin]
    set origin_y [$core yMin]
    set errors {}
    set boxes {}
    set used {}

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        if {([$box xMin] - $origin_x) % $site_width || ([$box yMin] - $origin_y) % $row_height} {
            lappend errors "$name is off the placement grid"
        }
        set matched 0
        foreach {pattern allowed} $orientations {
            if {![string match $pattern $name]} continue
            set matched 1
            dict incr used $pattern
            if {[$inst getOrient] ni $allowed} {
                lappend errors "$name is [$inst getOrient], expected $allowed"
            }
        }
        if {!$matched} { lappend errors "$name matches no orientation pattern" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend errors "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    foreach {pattern allowed} $orientations {
        if {![dict exists $used $pattern]} { lappend errors "no macro matches $pattern" }
    }
    if {[llength $errors]} {
        flow_fail "illegal macro placement:\n[join $errors \n]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Before legalization only fixed instances (macros, taps) can be held to the
# grid, so the check then runs in floorplanning mode.
proc flow_check_supply {{legal 1}} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        flow_fail "[llength $loose] supply pins unconnected, first: [lrange $loose 0 9]"
    }
    foreach net {VDD VSS} {
        set mode [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$mode} message]} {
            flow_fail "grid of $net: $message"
        }
    }
    puts "supply: every supply pin on the grid"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every occupied layer is obstructed over the whole block, except the layers
# in flow(abstract_open). Those hold only the block's supply straps, which the
# abstract gives as pins, so a parent level can route across the block there.
proc flow_write_abstract {file} {
    global flow
    write_abstract_lef -bloat_occupied_layers $file
    if {![info exists flow(abstract_open)]} return

    set in [open $file]
    set lines [split [read $in] \n]
    close $in

    set kept {}
    set dropped 0
    set section ""
    set skip 0
    foreach line $lines {
        set word [lindex [string trim $line] 0]
        if {$word eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && $word eq "END"} {
            set section ""
            set skip 0
        } elseif {$section eq "obs" && $word eq "LAYER"} {
            set skip [expr {[lindex [string trim $line] 1] in $flow(abstract_open)}]
        }
        if {$skip} {
            if {$word eq "RECT"} { incr dropped }
            continue
        }
        lappend kept $line
    }

    set out [open $file w]
    puts -nonewline $out [join $kept \n]
    close $out
    puts "abstract: $dropped obstructions on $flow(abstract_open) left out of $file"
}
