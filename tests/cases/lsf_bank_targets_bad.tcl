# =============================================================================
# lsf_bank_targets_bad.tcl : planted floorplan and scan faults
# =============================================================================

# Each fault carries the report line that the check must print for it.
set block [ord::get_db_block]

# Way macro turned so that its pins face away from the channel
# expect: FAIL macro_orientation
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R180"} {
        set box [$inst getBBox]
        place_macro_on_grid $inst [place_microns [$box xMin]] [place_microns [$box yMin]] MX
        break
    }
}

# Request valid pin moved to the north edge
# expect: FAIL pin_side .*req_valid
set die [$block getDieArea]
foreach pin [[$block findBTerm req_valid] getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create [$block findBTerm req_valid]]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] \
    [expr {[$die xMax] / 2}] [expr {[$die yMax] - 192}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
$pin setPlacementStatus PLACED

# Buffer placed inside a macro halo
# expect: FAIL halo .*planted_buffer
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set box [$inst getBBox]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] planted_buffer]
        $buffer setLocation [expr {[$box xMax] + 270}] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
}

# Scan flop whose enable is cut
# expect: FAIL scan_enable
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
    }
}

# Flow set to route on M7
# expect: FAIL routing_layers .*M7
set flow(max_layer) M7
