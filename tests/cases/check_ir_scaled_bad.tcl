# =============================================================================
# check_ir_scaled_bad.tcl : bank fed on VSS from one pin shape only
# =============================================================================

# Every VSS pin shape of the bank but the southmost is taken away, so the
# whole ground current enters over one M6 strap at the south edge.
# expect: ^ir-scaled: VSS fed at 1 pin shapes on M6
# expect: ^IR-SCALED FAIL bank: bank VSS worst drop

set net  [[ord::get_db_block] findNet VSS]
set port [lindex [$net getBTerms] 0]
set kept {}
foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
        if {$kept eq "" || [$box yMin] < [lindex $kept 2]} {
            set kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin {*}$kept
$pin setPlacementStatus FIRM
