# =============================================================================
# top_rotated_bank.tcl : bank 3 turned away from the spine
# =============================================================================

# u_bank3 stands R0 in the east column, so its ports face the east channel.
# expect: u_bank3 is R0, expected MY

set bank [[ord::get_db_block] findInst u_bank3]
set box  [$bank getBBox]
set x    [$box xMin]
set y    [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus FIRM
