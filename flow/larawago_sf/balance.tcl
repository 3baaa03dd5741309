# =============================================================================
# balance.tcl : top register groups balanced to the banks
# =============================================================================

# The top's registers are balanced to the banks' mean register arrival at
# SS, which is the arrival at a bank clock pin plus the bank's own mean
# insertion (183 ps at SS, as sign-off measured the routed bank of run
# bank-10). Every cell and net has the same 5% derate, so the midpoint of
# early and late arrival at a pin is its late arrival over 1.05.
set ::trunk(bank_insertion_ps) 183.0
set ::trunk(delay_cell)        BUFx4_ASAP7_75t_SL
set ::trunk(window_ps)         16.0

# A delay buffer in front of every tap moved the banks' mean register
# arrival from 576.7 to 622.0 ps on the global route of run t49. The bank's
# latest register comes at most its sign-off skew (44.8 ps, bank-13) after
# its mean, and the block's registers must stay within 595 ps of the top pin.
set ::trunk(bank_delay_ps)     45.0
set ::trunk(bank_spread_ps)    45.0
set ::trunk(insertion_cap_ps)  595.0

proc bank_register_arrival {} {
    set total 0.0
    foreach row {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_bank$row/clk]
        set total [expr {$total + [get_property $pin arrival_max_rise] / 1.05}]
    }
    return [expr {$total / 8 + $::trunk(bank_insertion_ps)}]
}

proc group_arrival {sinks} {
    set total 0.0
    set count 0
    foreach sink $sinks {
        set pin [get_pins $sink]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival / 1.05}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# Register clock pins below a tree's root, through buffers and gates. The
# tree builder leaves dummy load buffers whose outputs drive nothing.
proc group_sinks {root} {
    set sinks {}
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# A delay buffer in front of one input pin, placed on the load by the script
# and legalized with the next detailed placement. The resizer's own
# insertion stopped with signal 8 in its legalization on the global route
# stage of run t35, and hung there once a legalization had come first.
proc delay_buffer {pin_name name} {
    set block  [ord::get_db_block]
    set load   [$block findInst [file dirname $pin_name]]
    set pin    [$load findITerm [file tail $pin_name]]
    set input  [$pin getNet]
    set master [[ord::get_db] findMaster $::trunk(delay_cell)]
    set serial 0
    while {[$block findInst ${name}_$serial] ne "NULL" || [$block findNet ${name}_${serial}_out] ne "NULL"} {
        incr serial
    }
    set buffer [odb::dbInst_create $block $master ${name}_$serial]
    set output [odb::dbNet_create $block ${name}_${serial}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    $pin disconnect
    $pin connect $output
    [$buffer findITerm Y] connect $output
    set box [$load getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# Drivers of register clock pins below a group root, each with its
# registers. A driver is a tree buffer or a clock gate.
proc group_leaves {root} {
    set leaves [dict create]
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                set driver [[$net getFirstOutput] getInst]
                dict lappend leaves [$driver getName] [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $leaves
}

proc delay_banks {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^clk_tap[0-3][0-9]*$} [$inst getName]]} continue
        delay_buffer [$inst getName]/A clk_bank_delay
    }
}

# Each group whose mean register arrival is early gets a delay buffer at its
# root, and a late group loses its last one, until every group is within the
# window of the banks' mean. One delay buffer into a group root takes 27 to
# 31 ps at SS, so the window is 16 ps on each side. Where a late group has
# no delay buffer left, every tap gets one in front instead, which delays
# the banks, and all groups are judged again (at most twice, and only while
# the insertion cap allows it). A group that
# turns from late to early or back is left and returned with the groups
# still pending. Arrivals come from the parasitics that the refresh script
# estimates.
proc balance_groups {roots registers steps refresh} {
    set block [ord::get_db_block]
    set pending [dict keys $roots]
    set moves [dict create]
    set left {}
    set bank_delays 0
    for {set step 0} {$step < $steps && [llength $pending]} {incr step} {
        set bank [bank_register_arrival]
        set next {}
        set bare {}

        # Every group is read before any is edited. An edit drops the
        # parasitics of the net that it touches until the next refresh, so a
        # group read after an edit on its feed net showed no wire delay and
        # came out 60 to 110 ps early (runs t39 and t40).
        set arrivals [dict create]
        foreach group $pending {
            dict set arrivals $group [group_arrival [dict get $registers $group]]
        }

        foreach group $pending {
            set top [dict get $arrivals $group]
            puts [format "clock: step %d, group %s mean arrival %.1f ps, banks %.1f ps" $step $group $top $bank]
            set root [$block findInst [dict get $roots $group]]
            set driver [[[$root findITerm A] getNet] getFirstOutput]
            set move [expr {$top > $bank + $::trunk(window_ps) ? "late" : ($top < $bank - $::trunk(window_ps) ? "early" : "")}]
            if {$move ne "" && [dict exists $moves $group] && [dict get $moves $group] ne $move} {
                puts "clock: group $group stays $move by less than one delay buffer"
                lappend left $group
                continue
            }
            dict set moves $group $move
            if {$move eq "late"} {
                set delay [$driver getInst]
                if {![string match clk_${group}_delay* [$delay getName]]} {
                    puts "clock: group $group is late and has no delay buffer left"
                    lappend bare $group
                    continue
                }
                set input [[$delay findITerm A] getNet]
                set output [[$delay findITerm Y] getNet]
                [$root findITerm A] disconnect
                [$root findITerm A] connect $input
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $output
                lappend next $group
            } elseif {$move eq "early"} {
                delay_buffer [$root getName]/A clk_${group}_delay
                lappend next $group
            }
        }
        set pending $next

        # The banks are delayed only while their latest registers stay under
        # the insertion cap. Otherwise a late group is left late, inside the
        # block's skew budget, and the timing repair that follows sees it.
        set room [expr {$bank + $::trunk(bank_delay_ps) + $::trunk(bank_spread_ps) <= $::trunk(insertion_cap_ps)}]
        if {[llength $bare] && !$room} {
            puts [format "clock: banks not delayed for the late groups %s, their registers would pass %.0f ps" \
                $bare $::trunk(insertion_cap_ps)]
        }
        if {[llength $bare] && $bank_delays < 2 && $room} {
            puts "clock: banks delayed by one buffer for the late groups $bare"
            delay_banks
            incr bank_delays
            set pending [dict keys $roots]
            set moves [dict create]
            set left {}
        } else {
            set left [concat $left $bare]
        }
        if {[llength $pending]} {
            global_connect
            detailed_placement
            eval $refresh
        }
    }
    return [concat $pending $left]
}

# Inside a group the registers behind clock gates come 45 to 55 ps after
# the free ones, which the tree builder's own balance does not see (run
# t36, clock stage). Each driver whose registers come more than the window
# before the group's mean gets a delay buffer at its clock input, until none
# is left or the steps run out. Late drivers are left to the group balance.
# The leaves are balanced at the clock stage alone, because each step at
# the global route stage costs an incremental route of 10 to 20 minutes
# (run t35) and the wires inside a group change little between the two.
proc balance_leaves {roots steps refresh} {
    set block [ord::get_db_block]
    set added 0
    for {set step 0} {$step < $steps} {incr step} {
        set early {}
        foreach group [dict keys $roots] {
            set root   [$block findInst [dict get $roots $group]]
            set leaves [group_leaves $root]
            set sinks  [concat {*}[dict values $leaves]]
            set mean   [group_arrival $sinks]
            foreach driver [dict keys $leaves] {
                set arrival [group_arrival [dict get $leaves $driver]]
                if {$arrival < $mean - $::trunk(window_ps)} { lappend early $driver }
            }
        }
        puts "clock: leaf step $step, [llength $early] drivers early in their group"
        if {![llength $early]} break
        foreach driver $early {
            set inst [$block findInst $driver]
            set pin  [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            delay_buffer $driver/$pin clk_leaf_delay
            incr added
        }
        global_connect
        detailed_placement
        eval $refresh
    }
    puts "clock: $added leaf delay buffers"
}
