# ---------------------------------------------------------------------------
# floorplan.tcl  SRAM placement in two rows of four groups
# ---------------------------------------------------------------------------

source $::env(PAU_FLOW)/setup.tcl

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# Each group is a mirrored SRAM with its pins east, a channel and an SRAM in
# R0 with its pins west, so the two banks of a channel face each other.
dict for {bank inst} [pau::bank_macros] {
    lassign [pau::bank_slot $bank] row group side
    lassign [pau::slot_origin $row $group $side] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "pau: bank %2d  %-5s group %d %-4s  %-2s at (%8.3f %8.3f)  %s" \
        $bank $row $group $side $orient $x $y [$inst getName]]
}
