# =============================================================================
# eco_route.tcl : larawago_sf trunk spacing after the eco stage's route
# =============================================================================

# Sourced by the eco stage after its detailed route, in the stage's own
# scope ($markers names the router's markers file).

# Wire rectangles of a net on the given layers, as {layer xl yl xh yh}
proc route_wire_rects {net layers} {
    set rects {}
    set itr  [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set ps   [odb::new_dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $ps]} {
            set shape [$ps cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $layers} continue
            lappend rects [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $ps
    return $rects
}

# The router holds other nets at a non-default rule's spacing only while
# it routes the rule's own net. Nets that the eco stage routed beside a
# trunk wire already in place came as close as the layer's minimum, 0.032
# um from a wire 0.16 um wide, where the kit's spacing table wants 0.072 um
# beside any wire wider than 0.033 um: run t39's eco stage left 21 such
# gaps on 9 nets (0 after its detailed route), which sign-off's routing
# check reads and the router's own check does not. A shape of a net under a
# non-default rule is wide where it is wider than its layer's width, and
# each other net's shape alongside it is held to the spacing that the
# layer's table gives for that width and their parallel run. Returns one
# {layer rule_net other_net gap_um x_um y_um} for each shape that comes
# closer.
proc route_ndr_gaps {} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set dbu    [$block getDbUnitsPerMicron]
    set all    {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend all [$layer getName] }
    }
    set bin    [expr {2 * $dbu}]
    set bins   [dict create]
    set ruled  {}
    set layers {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        lappend ruled [$net getName]
        foreach rect [route_wire_rects $net $all] {
            lassign $rect name xl yl xh yh
            set layer [$tech findLayer $name]
            set width [expr {min($xh - $xl, $yh - $yl)}]
            if {$width <= [$layer getWidth]} continue
            if {$name ni $layers} { lappend layers $name }
            set reach [$layer findV55Spacing $width [expr {max($xh - $xl, $yh - $yl)}]]
            for {set gx [expr {($xl - $reach) / $bin}]} {$gx <= ($xh + $reach) / $bin} {incr gx} {
                for {set gy [expr {($yl - $reach) / $bin}]} {$gy <= ($yh + $reach) / $bin} {incr gy} {
                    dict lappend bins $name,$gx,$gy [list [$net getName] $xl $yl $xh $yh $width]
                }
            }
        }
    }
    set gaps {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || [$net getName] in $ruled} continue
        foreach rect [route_wire_rects $net $layers] {
            lassign $rect name xl yl xh yh
            set seen {}
            for {set gx [expr {$xl / $bin}]} {$gx <= $xh / $bin} {incr gx} {
                for {set gy [expr {$yl / $bin}]} {$gy <= $yh / $bin} {incr gy} {
                    if {![dict exists $bins $name,$gx,$gy]} continue
                    foreach wide [dict get $bins $name,$gx,$gy] {
                        if {$wide in $seen} continue
                        lappend seen $wide
                        lassign $wide rule_net wxl wyl wxh wyh width
                        set dx [expr {max($wxl - $xh, $xl - $wxh, 0)}]
                        set dy [expr {max($wyl - $yh, $yl - $wyh, 0)}]
                        if {$dx > 0 && $dy > 0} continue
                        # The parallel run is the overlap across the gap.
                        set run [expr {$dx > 0 ? min($yh, $wyh) - max($yl, $wyl) : min($xh, $wxh) - max($xl, $wxl)}]
                        set need [[$tech findLayer $name] findV55Spacing $width [expr {max($run, 0)}]]
                        if {max($dx, $dy) >= $need} continue
                        lappend gaps [list $name $rule_net [$net getName] [expr {max($dx, $dy) / double($dbu)}] \
                            [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}]]
                    }
                }
            }
        }
    }
    return [lsort -unique $gaps]
}

# The nets beside the gaps and the trunk nets that they run along lose
# their wires and are routed again, at most twice, so that the trunk's rule
# applies while its own nets are routed. On t39's eco database one such
# round (13 nets, 31 min at 6 threads) left no gap and no router marker.
set block [ord::get_db_block]
for {set round 1} {1} {incr round} {
    set gaps [route_ndr_gaps]
    puts "eco: [llength $gaps] gaps beside the trunk's wide wires after route round $round"
    foreach gap [lrange $gaps 0 9] { puts "eco:   $gap" }
    if {![llength $gaps] || $round > 2} break
    set nets {}
    foreach gap $gaps { lappend nets [$block findNet [lindex $gap 1]] [$block findNet [lindex $gap 2]] }
    set nets [lsort -unique $nets]
    puts "eco: [llength $nets] nets at the gaps routed again"
    eco_route_again $nets $markers
}
