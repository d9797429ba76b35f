# ---------------------------------------------------------------------------
# eco_finish.tcl  The ECO after its detailed routing: fill and supplies
# ---------------------------------------------------------------------------

# Sourced by hooks/pre_final_report.tcl in its own scope, once detailed
# routing has ended and the routed database is written to
# $eco_dir/eco_routed.odb. It uses that hook's eco_dir and its port budget
# procedures (eco_port_budgets.tcl).

# Router violations: from the router in this session, or, when the tail is
# run again on eco/eco_routed.odb (::pau_eco_resume set), from the report
# that the routing run wrote.
if {[info exists ::pau_eco_resume]} {
    set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
    if {![file exists $drc_report]} {
        error "eco: $drc_report is missing"
    }
    set handle [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$violations > 0} {
        error "eco: detailed routing left $violations violations ($drc_report)"
    }
    puts "eco: resumed from the routed database, 0 violations in $drc_report"
} elseif {[detailed_route_num_drvs] > 0} {
    error "eco: detailed routing left [detailed_route_num_drvs] violations"
}
filler_placement $::env(PAU_FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/routed.spef
}
puts "eco: after repair, changed nets estimated from placement"
report_worst_slack -max
report_worst_slack -min
report_tns

# The stage's reports and SDC keep the flow's port budgets.
pau_port_budgets_restore
