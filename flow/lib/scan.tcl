# =============================================================================
# scan.tcl : scan flop swap and clock gate test enable
# =============================================================================

proc scan_port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { flow_fail "no port $name" }
    return [$port getNet]
}

# Nets of the trees that the named ports drive through buffers and
# inverters, as a dict of net names
proc scan_control_nets {ports} {
    set nets [dict create]
    set frontier {}
    foreach port $ports { lappend frontier [scan_port_net $port] }
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
            }
        }
    }
    return $nets
}

proc scan_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Each DFFHQN flop becomes the SDFH flop of the same drive and Vt (SDFH has
# QN only). SI takes the flop's own D until the chains are stitched, so the
# netlist stays functional in both modes and no scan input floats.
proc scan_swap {scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_port_net $scan_enable]
    set count 0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { flow_fail "no scan twin for $master" }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        foreach pin {D CLK QN} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
        [$scan findITerm SI] connect [dict get $nets D]
        [$scan findITerm SE] connect $enable_net
        incr count
    }
    puts "scan: $count flops swapped to SDFH"
    return $count
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Clock gates pass the clock whenever test_mode or scan_en is high. Synthesis
# tied the SE pin of its own gates low; those move to the test enable, and
# their tie cells go once they drive nothing. Gates that the RTL wires itself
# keep their SE net.
proc scan_gate_enable {test_mode scan_enable or_cell} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set net   [odb::dbNet_create $block scan_test_enable]
    set gate  [odb::dbInst_create $block [$db findMaster $or_cell] scan_test_enable_or]
    [$gate findITerm A] connect [scan_port_net $test_mode]
    [$gate findITerm B] connect [scan_port_net $scan_enable]
    [$gate findITerm Y] connect $net

    set moved 0
    set kept 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set old [[$inst findITerm SE] getNet]
        if {$old ne "NULL"} {
            set driver [scan_driver $old]
            if {$driver ne "NULL" && ![string match TIE* [[$driver getMaster] getName]]} {
                incr kept
                continue
            }
            if {$driver ne "NULL"} { lappend ties $driver }
        }
        scan_connect $inst SE $net
        incr moved
    }

    foreach tie [lsort -unique $ties] {
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal]} continue
            set out [$iterm getNet]
            if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $out
            }
        }
    }
    puts "scan: $moved clock gates moved to the test enable, $kept wired by the RTL"
    return $moved
}

# Every register must be a scan flop, a clock gate or a macro, and no clock
# gate may have its SE pin on a constant.
proc scan_check {} {
    set plain {}
    set scan 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { incr scan; continue }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm SE] getNet]
            if {$net eq "NULL"} {
                lappend plain "[$inst getName] (SE open)"
                continue
            }
            set driver [scan_driver $net]
            if {$driver eq "NULL" && [llength [$net getBTerms]] == 0 ||
                $driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
                lappend plain "[$inst getName] (SE constant)"
            }
            continue
        }
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} { lappend plain [$inst getName] }
    }
    if {[llength $plain]} {
        flow_fail "[llength $plain] registers without scan, first: [lrange $plain 0 9]"
    }
    puts "scan: $scan scan flops, no plain registers"
    return $scan
}

# Rebuilds a constant control net as a tree of buffers, at most fanout loads
# on each net. Loads are grouped in name order, so that registers of one unit
# share a leaf buffer before placement has given them a location. Case
# analysis holds the net constant in func, so repair never buffers it.
proc scan_buffer_tree {net_name cell fanout} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set net   [$block findNet $net_name]
    if {$net eq "NULL"} { flow_fail "no net $net_name" }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { flow_fail "no buffer cell $cell" }

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        }
    }
    set loads [lmap load [lsort -dictionary -index 0 $loads] {lindex $load 1}]
    set total [llength $loads]

    set level 0
    set buffers 0
    while {[llength $loads] > $fanout} {
        incr level
        set inputs {}
        for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
            set name ${net_name}_${level}_[expr {$first / $fanout}]
            set branch [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            foreach iterm [lrange $loads $first [expr {$first + $fanout - 1}]] {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            [$buffer findITerm A] connect $net
            lappend inputs [$buffer findITerm A]
            incr buffers
        }
        set loads $inputs
    }
    puts "scan: $net_name drives $total loads through $buffers buffers in $level levels"
}

# SE nets of the clock gates that the RTL wires itself, each driven by a gate
# of the RTL's own (scan_gate_enable keeps them).
proc scan_own_gate_enables {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SE] getNet]
        set driver [scan_driver $net]
        if {$driver eq "NULL" || [string match scan_test_enable* [$driver getName]]} continue
        dict set nets [$net getName] 1
    }
    return [dict keys $nets]
}

# Builds the tree of scan_buffer_tree again by place, once its loads have
# their final number and locations (clock gates after clock_split_gates). The
# old buffers go, the loads are grouped as clock_bisect groups clock sinks,
# each group gets a buffer at its centre, and the levels repeat until a
# single buffer drives them all. Detailed placement must follow.
proc scan_place_tree {net_name cell fanout} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set root  [$block findNet $net_name]
    if {$root eq "NULL"} { flow_fail "no net $net_name" }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { flow_fail "no buffer cell $cell" }

    # Loads under the old tree
    set loads {}
    set old {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match "${net_name}_*_buffer" [$inst getName]]} {
                lappend old $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                set box [$inst getBBox]
                lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                    [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }
    }
    foreach load $loads { [lindex $load 2] disconnect }
    foreach inst $old {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # New levels, leaves first
    set total [llength $loads]
    set items $loads
    set level 0
    set buffers 0
    while {$level == 0 || [llength $items] > 1} {
        incr level
        set inputs {}
        set index 0
        foreach group [clock_bisect $items $fanout] {
            set xs [lmap item $group { lindex $item 0 }]
            set ys [lmap item $group { lindex $item 1 }]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set name ${net_name}_place_${level}_$index
            set branch [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            foreach item $group { [lindex $item 2] connect $branch }
            [$buffer findITerm Y] connect $branch
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend inputs [list $x $y [$buffer findITerm A]]
            incr index
            incr buffers
        }
        set items $inputs
    }
    [lindex $items 0 2] connect $root
    puts "scan: $net_name rebuilt by place, $total loads through $buffers buffers in $level levels"
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Scan flops in a serpentine through the placement, in bands of the given
# height from south to north, eastward in even bands and westward in odd ones.
# With the direction vertical the bands are columns from west to east, which
# keeps the links inside the top's channels.
proc scan_serpentine {band {direction horizontal}} {
    set step [place_dbu $band]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {$direction eq "vertical"} { lassign [list $y $x] x y }
        set row [expr {$y / $step}]
        lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
    return [lmap flop $flops { lindex $flop 2 }]
}

# The first scan port bit of the block's own chains
proc scan_first_bit {} {
    return [expr {[info exists ::flow(scan_first)] ? $::flow(scan_first) : 0}]
}

# Cuts the flops, in order, into chains whose lengths differ by one at most.
# Chain i runs from scan_in[i] to the SI pin of its first flop, from each QN
# to the next SI, and from its last QN into the buffer that drove the RTL's
# constant onto scan_out[i].
proc scan_stitch {flops chains in_port out_port} {
    set block [ord::get_db_block]
    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [expr {[scan_first_bit] + $chain}]
        set out [scan_port_net "$out_port\[$bit\]"]
        set buffer [scan_driver $out]
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
            flow_fail "$out_port\[$bit\] is not driven by a buffer"
        }

        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]
        set net [scan_port_net "$in_port\[$bit\]"]
        foreach inst [lrange $flops $first $last] {
            scan_connect $inst SI $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $qn connect $net
            }
        }
        scan_connect $buffer A $net
        puts "scan: chain $chain stitched with [expr {$last - $first + 1}] flops"
    }
}

# The SI pins and scan ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way.
proc scan_reach {net out_port} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        foreach port [$net getBTerms] {
            if {[string match "$out_port\\\[*" [$port getName]]} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next [expr {$inversions + ($kind eq "INV")}]
                }
            }
        }
    }
    return $found
}

# Follows every chain from its scan_in port to its scan_out port. Each link
# must reach exactly one SI pin or the chain's own scan_out, and every scan
# flop must lie on exactly one chain. The report lists each chain's length,
# whether it inverts, and its flops in shift order.
proc scan_trace {chains in_port out_port report} {
    set errors {}
    set seen {}
    set lines {}
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [expr {[scan_first_bit] + $chain}]
        set net [scan_port_net "$in_port\[$bit\]"]
        set names {}
        set inversions 0
        while {1} {
            set found [scan_reach $net $out_port]
            if {[llength $found] != 1} {
                set after [expr {[llength $names] ? [lindex $names end] : "$in_port\[$bit\]"}]
                lappend errors "chain $chain reaches [llength $found] scan inputs after $after"
                break
            }
            lassign [lindex $found 0] kind target count
            incr inversions $count
            if {$kind eq "port"} {
                if {$target ne "$out_port\[$bit\]"} {
                    lappend errors "chain $chain ends on $target"
                }
                break
            }
            set name [$target getName]
            if {[dict exists $seen $name]} {
                lappend errors "$name on chains [dict get $seen $name] and $chain"
                break
            }
            dict set seen $name $chain
            lappend names $name
            incr inversions
            set net [[$target findITerm QN] getNet]
        }
        lappend lengths [llength $names]
        lappend lines "chain $chain length [llength $names] inverting [expr {$inversions % 2}]"
        foreach name $names { lappend lines "  $name" }
    }

    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
            lappend missing [$inst getName]
        }
    }
    if {[llength $missing]} {
        lappend errors "[llength $missing] scan flops on no chain, first: [lrange $missing 0 4]"
    }

    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    if {[llength $errors]} {
        flow_fail "scan chains broken:\n[join [lrange $errors 0 9] \n]"
    }
    puts "scan: [llength $lengths] chains of $lengths flops, [dict size $seen] scan flops in all"
    return $lengths
}
