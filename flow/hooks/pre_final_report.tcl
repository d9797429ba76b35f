# ---------------------------------------------------------------------------
# pre_final_report.tcl  Timing ECO on the routed database
# ---------------------------------------------------------------------------

# Global-route estimates missed long detoured nets, which showed up only once
# the routed database was extracted. The ECO here times the extracted wires
# and changes threshold-voltage twins only (PAU_ECO=vt, eco_vt.tcl), so no
# wire is drawn again, and the final report writes the result. PAU_ECO=0
# leaves the routed database as it is. The earlier ECOs that drew wires (the
# routing ECO and the slew buffers) are no longer in the flow; runs/closure.rst
# names the commit that last held them.

# ---------------------------------------------------------------------------
# Scan port buffer names
# ---------------------------------------------------------------------------

# The scan stage once named a port's buffer after the port with its bit
# index, scan_out[14]_buffer, and sign-off's parasitics reader did not find
# that instance. The scan stage now names it scan_out_14_buffer; a database
# made before that change is renamed here, so that the netlist, DEF and SPEF
# of this stage carry the new name. On a database of the current scan stage
# nothing matches.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]_buffer$} $name -> port bit]} continue
    if {[[ord::get_db_block] findBTerm "$port\[$bit\]"] eq "NULL"} {
        error "port buffer names: $name has no port $port\[$bit\]"
    }
    if {![$inst rename "${port}_${bit}_buffer"]} {
        error "port buffer names: $name could not be renamed to ${port}_${bit}_buffer"
    }
    incr renamed
}
puts "port buffer names: $renamed renamed"

# Pins over the slew limit, from the violator report of the current timing.
# Every violator line must be understood and their number must match the
# count.
proc pau_eco_slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set pins {}
    set section 0
    foreach line [split $text \n] {
        if {[regexp {^max slew} $line]} { set section 1; continue }
        if {!$section || ![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
            error "eco: unparsed slew line: $line"
        }
        lappend pins $pin_name
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "eco: [llength $pins] slew lines in $file, [sta::max_slew_violation_count] violations counted"
    }
    return $pins
}

if {[env_var_equals PAU_ECO 0]} {
    puts "eco: skipped, PAU_ECO is 0"
    return
}
if {![env_var_equals PAU_ECO vt]} {
    error "eco: PAU_ECO must be vt or 0"
}
foreach name {PAU_DONT_USE PAU_HOLD_MARGIN PAU_FILL_CELLS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "eco: $name is not set"
    }
}

set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------

orfs_write_db $eco_dir/routed.odb
set openroad_bin [info nameofexecutable]
exec env ECO_ODB=$eco_dir/routed.odb ECO_SPEF=$eco_dir/routed.spef \
    $openroad_bin -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PAU_FLOW)/eco_extract.tcl > $eco_dir/extract.log 2>@1

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/routed.spef
}

# Port budgets against sign-off's reference register (eco_port_budgets.tcl).
source $::env(PAU_FLOW)/eco_port_budgets.tcl
pau_port_budgets_adjust $::env(RESULTS_DIR)/6_1_fill.sdc

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Threshold-voltage twins only, on the routed wires (eco_vt.tcl). The
# stage's final report then extracts and writes the same layout with the new
# masters.
set ::pau_vt_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PAU_FLOW)/eco_vt.tcl
pau_port_budgets_restore
