# ---------------------------------------------------------------------------
# port_slack.tcl  Slack of each port group against its budget, one corner
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make port-slack) on ODB_FILE with SPEF_FILE,
# for one mode (PAU_MODE) and one corner (PAU_CORNER) a session, and prints
# one line a port group: worst setup and hold slack in ps of the paths that
# start at its inputs or end at its outputs. The integration notes'
# tables (doc/integration.rst, section 3.2) are made from these lines.

foreach name {ODB_FILE SPEF_FILE PAU_MODE PAU_CORNER PAU_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_slack: $name is not set"
    }
}
set mode   $::env(PAU_MODE)
set corner $::env(PAU_CORNER)
set sdc    [file join [file dirname $::env(PAU_SDC)] pau_$mode.sdc]
foreach file [list $::env(ODB_FILE) $::env(SPEF_FILE) $sdc] {
    if {![file exists $file]} {
        error "port_slack: missing $file"
    }
}

# One corner a session: with both corners loaded, the arrivals mix the slow
# and the fast delays.
switch -- $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "port_slack: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
# The constraints time each port from the register whose propagated clock
# arrives nearest the mean (at_mean_arrival of the sign-off command's SDC
# helper), which it measures only once the tree is marked as built; without
# it the ports are timed from the ideal clock.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA stops the clock at every gate whose test enable is held at 1, so
# the shift mode is timed with the scan_en case removed (as make check-skew).
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Port groups: name, direction, ports
set groups {
    {ingress_inputs  in  {req_valid* req_vertex* req_parent*}}
    {req_ready       out {req_ready*}}
    {egress_outputs  out {out_valid* out_vertex* out_parent*}}
    {out_ready       in  {out_ready*}}
    {apb_inputs      in  {psel penable pwrite paddr* pwdata*}}
    {apb_outputs     out {prdata* pready pslverr}}
    {scan_in_clk     in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}}
    {scan_out_clk    out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}}
    {scan_in_pclk    in  {scan_in[15]}}
    {scan_out_pclk   out {scan_out[15]}}
}

proc worst_ps {direction ports side} {
    set objects [get_ports $ports]
    if {[llength $objects] == 0} {
        error "port_slack: no port matches $ports"
    }
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach path_end $ends {
        # The property is in the user's time unit; converted to ps.
        set slack [expr {[sta::time_ui_sta [get_property $path_end slack]] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "port_slack: no timed path for $ports ($side)"
    }
    return $worst
}

foreach clock_name {clk pclk} {
    if {[array names ::clock_arrival::chosen $clock_name,*] eq ""} {
        error "port_slack: the SDC chose no reference register for $clock_name"
    }
    puts "port_slack: $clock_name ports timed from [lindex [split [lindex [array names ::clock_arrival::chosen $clock_name,*] 0] ,] 1]"
}

foreach group $groups {
    lassign $group name direction ports
    puts [format "port_slack: %s %s %-15s setup %9.1f hold %7.1f" $mode $corner $name \
              [worst_ps $direction $ports max] [worst_ps $direction $ports min]]
}
puts "port_slack: done $mode $corner"
