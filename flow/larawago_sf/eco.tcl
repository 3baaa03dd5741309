# =============================================================================
# eco.tcl : larawago_sf eco route, full reroute when it stalls
# =============================================================================

# Run t44's eco stage routed 1,364 changed nets among the fixed wires of a
# top at 92% utilization. The router stalled at 4,329 markers (M7 and M6
# shorts) for more than 60 passes, where the route stage had cleared 27,263
# from the same guides. The eco route therefore runs a few passes first, and
# if markers are left above a bound, every signal and clock net loses its
# wires and the router routes them all again on the eco stage's guides.
# Replaces the library's eco_route for this block.
set flow(eco_route_passes)    8
set flow(eco_full_route_above) 100

proc eco_route_once {markers passes} {
    global flow
    for {set attempt 1} {1} {incr attempt} {
        set route [list detailed_route -droute_end_iter $passes -output_drc $markers -verbose 1]
        set failed [catch {tee -variable log $route} message]
        if {!$failed} return
        if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
            flow_fail "eco route: $message"
        }
        set nets [eco_nets_near $pin [place_dbu 2.0]]
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: route attempt $attempt stopped at $pin, [llength $nets] nets near it routed again"
    }
}

proc eco_route {markers} {
    global flow
    eco_route_once $markers $flow(eco_route_passes)
    set left [flow_report_markers $markers]
    if {$left <= $flow(eco_full_route_above)} {
        if {$left} { eco_route_once $markers $flow(route_iterations) }
        return
    }

    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "eco: $left markers after $flow(eco_route_passes) passes, $destroyed nets routed again in full"
    eco_route_once $markers $flow(route_iterations)
}
