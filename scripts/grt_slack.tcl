# ---------------------------------------------------------------------------
# grt_slack.tcl  Setup and hold slack of a global route database
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make grt-slack) on ODB_FILE with the SDC
# that the global route stage wrote (GRT_SDC_FILE), at the slow corner, on
# the stage's own wire estimate (estimate_parasitics -global_routing). The
# stage's log shows the timing repair's table, whose rows are iterations,
# not the stage's result; this reads the saved database as it stands.

foreach name {ODB_FILE GRT_SDC_FILE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "grt_slack: $name is not set or is missing"
    }
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
if {[llength [[ord::get_db_block] getNets]] == 0} {
    error "grt_slack: no nets in $::env(ODB_FILE)"
}
read_sdc $::env(GRT_SDC_FILE)
if {[llength [all_clocks]] == 0} {
    error "grt_slack: no clock in $::env(GRT_SDC_FILE)"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# The estimate needs the stage's route guides; without them it stops here.
estimate_parasitics -global_routing

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set tns   [sta::total_negative_slack_cmd max]
foreach {what value} [list setup $setup hold $hold tns $tns] {
    if {![string is double -strict $value] || abs($value) > 1e-6} {
        error "grt_slack: no $what figure ($value)"
    }
}
puts [format "grt_slack: setup %.1f ps, tns %.1f ps, hold %.1f ps (slow corner, global route estimate)" \
          [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
report_checks -path_delay max -group_path_count 3 -format end
