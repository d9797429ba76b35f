# ---------------------------------------------------------------------------
# tapcell.tcl  Row cuts, keep-outs and well taps
# ---------------------------------------------------------------------------

source $::env(PAU_FLOW)/setup.tcl

set tap_master   $::env(TAP_CELL_NAME)
set tap_distance 25

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

# The x keep-out leaves the SRAM pins room for their buffers and routes, the
# y keep-out a track of rows between the band and the SRAM edges.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $pau::halo_pins \
    -halo_width_y   $pau::halo_band

# ---------------------------------------------------------------------------
# Short rows
# ---------------------------------------------------------------------------

# tapcell leaves rows beside the SRAMs that are narrower than its own pitch
# without a tap. Give each such row one at its west end, and its east end too
# where it is longer than the tap distance.
set master [[ord::get_db] findMaster $tap_master]
set taps_by_row {}
foreach inst [[pau::block] getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set added 0
foreach row [[pau::block] getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach span [dict get $taps_by_row [$box yMin]] {
            lassign $span lx ux
            if {$lx >= [$box xMin] && $ux <= [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {$covered} continue

    set ends [list [$box xMin]]
    if {[pau::um [expr {[$box xMax] - [$box xMin]}]] > $tap_distance} {
        lappend ends [expr {[$box xMax] - [$master getWidth]}]
    }
    foreach x $ends {
        set tap [odb::dbInst_create [pau::block] $master "TAP_short_[incr added]"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus FIXED
    }
}
puts "pau: $added taps added in short rows"
