# ---------------------------------------------------------------------------
# pre_final_report.tcl  Timing ECO on the routed database
# ---------------------------------------------------------------------------

# Global-route estimates missed long detoured nets, which showed up only once
# the routed database was extracted. Repair here with extracted parasitics,
# route the changed nets again, and let the final report write the result.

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
foreach name {PAU_DONT_USE PAU_HOLD_MARGIN PAU_FILL_CELLS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "eco: $name is not set"
    }
}

set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# PAU_ECO=resume (make eco-resume): the stage has loaded the ECO's routed
# database (eco/eco_routed.odb, copied to 6_1_fill.odb), and only the tail
# after routing runs again, with the port budgets and parasitics of the ECO.
if {[env_var_equals PAU_ECO resume]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_dir/routed.spef
    }
    source $::env(PAU_FLOW)/eco_port_budgets.tcl
    pau_port_budgets_adjust $::env(RESULTS_DIR)/6_1_fill.sdc
    set ::pau_eco_resume 1
    source $::env(PAU_FLOW)/eco_finish.tcl
    return
}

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

# PAU_ECO=vt: threshold-voltage twins only, on the routed wires
# (eco_vt.tcl). The stage's final report then extracts and writes the same
# layout with the new masters.
if {[env_var_equals PAU_ECO vt]} {
    # Loads over the slew limit at the far ends of long routed nets get a
    # buffer first, routed among the kept wires (eco_slew.tcl); nothing
    # changes where no pin is over the limit.
    if {[env_var_equals PAU_ECO_SLEW 1]} {
        source $::env(PAU_FLOW)/eco_slew.tcl
    }
    set ::pau_vt_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    source $::env(PAU_FLOW)/eco_vt.tcl
    pau_port_budgets_restore
    return
}

# ---------------------------------------------------------------------------
# Snapshot of cells and connections
# ---------------------------------------------------------------------------

proc pau_eco_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

source $::env(PAU_FLOW)/eco_route.tcl
set cells_before [pau_eco_cells $block]
set nets_before  [pau_eco_nets $block]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PAU_FLOW)/hooks/pre_global_route.tcl

# Scan ports come after the flow's port buffering, so some meet a flip-flop
# directly. Give each port that reaches anything but a buffer one of its own.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} continue
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_buffer
    puts "eco: port buffer on [$bterm getName]"
    incr port_buffers
}
puts "eco: $port_buffers port buffers inserted"

# The Liberty view has no wire between an output's last cell and its pin, so
# a long one there makes the view's clock-to-output arc early: out_valid[0]
# of the routed final revision, with its buffer 84 um from the pin, read
# 5.1 ps early at FF. An output buffer more than 20 um from its pin is moved
# beside it, and legalization below finds its row.
pau_move_output_buffers $block 20 eco

# A register far from its leaf buffer gets its clock over a long wire. In the
# routed base revision the core reset synchronizer's first stage sat 95 um
# from its leaf buffer and its clock pin had 76 ps of slew at TT, over the
# specification's 60 ps; with the extracted wires it read 79 ps at the slow
# corner here, and the next clock pin 56 ps. A clock pin over 60 ps at the
# slow corner, stricter than the specification's typical corner, gets a
# clock buffer of its own beside it.
set clock_slew_limit 60.0
set sink_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no timing pin for [$inst getName]/CLK"
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} continue
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
        -location [list $x $y] -buffer_name clock_sink_buffer
    puts [format "eco: clock buffer beside %s, clock slew %.1f ps" [$inst getName] $slew]
    incr sink_buffers
}
puts "eco: $sink_buffers clock sink buffers inserted"

set_dont_use $::env(PAU_DONT_USE)
# Both modes hold test_mode and scan_en constant, and repair_design leaves
# constant nets alone. The inverted test_mode fans out to the reset gates of
# every unit, and its long wires broke the slew limit, so release both for
# this repair.
unset_case_analysis [get_ports {scan_en test_mode}]

# The routed base revision's sign-off run found 594 pins over the 320 ps slew
# limit at SS on 98 nets. Most are driven by a BUFx2 or BUFx3 of placement's
# repair whose output slew was 230 to 320 ps, within the limit, so that the
# routed wire took its loads over it. The margin makes such drivers count as
# violations here.
repair_design -slew_margin 20

# The rest are loads at the far end of long routed wires of large nets (up to
# 75 loads), behind a driver well within the limit. repair_design judges
# those loads on its own estimate of the wire, not on the extracted one, so
# they are listed from the timing of the extracted wires and given a buffer
# of their own at their centre.
set loads_of [dict create]
foreach pin_name [pau_eco_slew_violators $eco_dir/slew_after_repair.rpt] {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    dict lappend loads_of [get_full_name $net] $pin
}
set slew_buffers 0
dict for {net_name pins} $loads_of {
    set net [get_nets $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1 || [sta::is_clock [lindex $drivers 0]]} continue
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set sx [expr {$sx + double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set sy [expr {$sy + double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {$sx / $count}] [expr {$sy / $count}]] -buffer_name slew_buffer
    incr slew_buffers
}
puts "eco: $slew_buffers slew buffers inserted on [dict size $loads_of] nets"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The changed nets are timed here on placement estimates and routed after.
# Detailed routing redraws every net from the new guides, not only the
# changed ones (runs/closure.rst, section 9), so the margin covers both the
# detours of the new wires and the change of the wires that are redrawn.
# Before repair this view reads the routed base's worst setup slack as
# sign-off does (-48.3 ps).
repair_timing -setup -setup_margin 35 -repair_tns 100

# Extracted parasitics leave less to cover than the flow's estimates, so hold
# is repaired to two thirds of the flow's margin here, to keep the change
# small. The functional constraints hold scan_en low, which leaves the scan
# paths into SI pins untimed; sign-off's shift mode times them, so hold is
# repaired a second time with the shift mode's constants.
set hold_margin [expr {$::env(PAU_HOLD_MARGIN) * 2.0 / 3.0}]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports {scan_en test_mode}]
puts "eco: hold with scan_en and test_mode high"
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -min
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The hold buffers on the input ports take setup slack from the same ports'
# paths (to +9.1 ps on the base in the first trial), so setup is repaired
# again, keeping the hold buffers, and hold checked once more in both modes.
puts "eco: setup after the hold repair"
report_worst_slack -max
repair_timing -setup -setup_margin 35 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: after repair, before legalization and routing"
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new and resized cells move (eco_route.tcl).
pau_eco_legalize_new $block $cells_before

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------

set changed {}
set cells_after [pau_eco_cells $block]
set nets_after  [pau_eco_nets $block]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set changed $name 1
    }
}
dict for {name cell} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
# Every signal net loses its wire, and detailed routing draws the whole
# design as the flow's own stage does. The router redraws every net in its
# first pass anyway (runs/closure.rst, section 9). With the unchanged nets'
# wires kept, two scan-enable pins of the routed base lost their access
# point in the third pass (DRT-1231) although no cell beside them had
# changed, and the router started over. The flow's own routing, which keeps
# no wire, never met DRT-1231.
set destroyed [pau_eco_destroy_wires $block]
puts "eco: [dict size $changed] nets changed, $destroyed wires removed"

# Guides come from a global route of the whole design, as in the flow's own
# stage.
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ---------------------------------------------------------------------------
# Routing, fill and supplies
# ---------------------------------------------------------------------------

pau_eco_detailed_route $block $::env(REPORTS_DIR)/6_eco_drc.rpt
# The routed database is written before anything else can stop the stage,
# and what follows routing is a file of its own (eco_finish.tcl), read only
# once routing has ended. A failure after routing then costs no routing run
# (3 h): the tail is mended and run again from eco/eco_routed.odb.
orfs_write_db $eco_dir/eco_routed.odb
source $::env(PAU_FLOW)/eco_finish.tcl
