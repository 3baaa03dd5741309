# =============================================================================
# check_clock_figures_bad.tcl : SLVT swap in the bank, bank moved at the top
# =============================================================================

set block [ord::get_db_block]

# In the bank, 5,000 RVT and LVT cells take their SLVT twins, which raises
# the SLVT share from about 9% to about 30%.
# expect: ^CLOCK-FIGURES FAIL: lsf_bank SLVT share
if {[$block getName] eq "lsf_bank"} {
    set swapped 0
    foreach inst [$block getInsts] {
        if {$swapped == 5000} break
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
        if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
        set master [[ord::get_db] findMaster $twin]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr swapped
    }
}

# At the top, u_bank3 moves 4 um east, which widens the spine to about
# 16 um.
# expect: ^CLOCK-FIGURES FAIL: channel spine
if {[$block getName] eq "larawago_sf"} {
    set bank [$block findInst u_bank3]
    set box  [$bank getBBox]
    $bank setPlacementStatus PLACED
    $bank setLocation [expr {[$box xMin] + 4 * [$block getDbUnitsPerMicron]}] [$box yMin]
    $bank setPlacementStatus FIRM
}
