# ---------------------------------------------------------------------------
# pre_cts.tcl  SRAM clock pins off the tree builder
# ---------------------------------------------------------------------------

source $::env(PAU_FLOW)/setup.tcl

# The tree builder puts every SRAM on one macro tree and clocks it well
# before the bank's registers. Take the SRAM clock pins off their gated nets
# here, and clock.tcl hangs each one on its bank's register tree afterwards.
set ::pau_sram_clocks {}
dict for {bank macro} [pau::bank_macros] {
    set pin [$macro findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "pre_cts: SRAM of bank $bank has no clock net"
    }
    dict set ::pau_sram_clocks $bank [list $macro [$net getName]]
    $pin disconnect
}
puts "pre_cts: [dict size $::pau_sram_clocks] SRAM clock pins disconnected"

set_wire_rc -clock -layer M5
