# ---------------------------------------------------------------------------
# clock.tcl  SRAM clocks, constraints and repair after the tree
# ---------------------------------------------------------------------------

source $::env(PAU_FLOW)/setup.tcl

# ---------------------------------------------------------------------------
# SRAM clocks on the bank trees
# ---------------------------------------------------------------------------

# Each SRAM goes back on the net that its bank's clock gate drives, through a
# buffer of its own beside the gate, ahead of the buffers of the register
# leaves. The macro is then clocked early, which covers part of its 50 ps
# input hold and lengthens the compare-and-set loop. Hung on the gate output
# directly, the 25 fF pin and its wire delayed every leaf of the bank by
# about 150 ps.
if {![info exists ::pau_sram_clocks] || [dict size $::pau_sram_clocks] != $pau::banks} {
    error "clock: SRAM clock pins were not taken off before the tree"
}
set block [ord::get_db_block]
set sram_clock_gates {}
dict for {bank entry} $::pau_sram_clocks {
    lassign $entry macro net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock: gated clock net $net_name of bank $bank is gone"
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock: $net_name is not driven by the bank's clock gate"
    }
    [$macro findITerm clk] connect $net
    dict set sram_clock_gates $bank $gate
}
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
dict for {bank gate} $sram_clock_gates {
    set macro [lindex [dict get $::pau_sram_clocks $bank] 0]
    set box [$gate getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
        -load_pins [get_pins "[$macro getName]/clk"] -buffer_name sram_clock_buffer
}
puts "clock: [dict size $sram_clock_gates] SRAMs tapped at their clock gates"

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(PAU_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------

# The tree builder balances the gated branches against the free ones on its
# own delay model, and left the registers of clk spread over about 80 ps at
# the slow corner, mostly free branches and shallow gates early. Each early
# branch gets delay cells ahead of its highest cell whose whole branch is
# early, up to the arrival of all but the latest 2 % of the registers. The
# SRAMs aim 35 ps ahead of that, as above.
source $::env(PAU_FLOW)/clock_balance.tcl
pau::balance::clock clk  [[$block findBTerm clk] getNet]  35 20 3
pau::balance::clock pclk [[$block findBTerm pclk] getNet] 0  20 3

# ---------------------------------------------------------------------------
# Scan order
# ---------------------------------------------------------------------------

source $::env(PAU_FLOW)/scan.tcl
pau::scan::order_by_clock
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
