# =============================================================================
# scan.tcl : scan flop swap and clock gate test enable
# =============================================================================

proc scan_port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { flow_fail "no port $name" }
    return [$port getNet]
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
