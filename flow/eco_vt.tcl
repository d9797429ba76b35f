# ---------------------------------------------------------------------------
# eco_vt.tcl  Threshold-voltage ECO on the routed database, wires kept
# ---------------------------------------------------------------------------
# Sourced by hooks/pre_final_report.tcl (PAU_ECO=vt) once the extracted
# parasitics are read for both corners and the port budgets are moved to
# sign-off's reference (eco_port_budgets.tcl).
#
# The kit's RVT, LVT and SLVT twins of a cell have the same abstract: the same
# size, pins and obstructions, and only the threshold-voltage layer differs
# (every one of the 212 cells of the three LEF files was compared). So a cell
# can change twins on the routed database without moving, and every wire
# stays as routed. The extracted parasitics stay those of the layout, and the
# timing here is the timing of the finished layout, with no second detailed
# route. The ECO that adds buffers routes the whole design again, and its
# routed layout met different wires from the ones that it repaired on
# (runs/closure.rst, section 9).
#
# The steps, each on the timing of the extracted wires:
#   1. setup: every cell on a path under the setup target takes its SLVT twin,
#      and then clock cells of the launch register a faster twin or of the
#      capture register a slower one;
#   2. slew: the driver of every pin over the slew limit takes its SLVT twin;
#   3. clock slew: the driver of a clock pin over the clock slew limit at the
#      slow corner takes its SLVT twin;
#   3b. register spread of clk: clock cells of the latest and the earliest
#      flip-flops take a faster or a slower twin while the spread is above
#      its target (eco_skew.tcl, only where PAU_VT_SKEW is 1);
#   4. hold, in the functional and then the shift constants: on each path
#      under the hold target, cells take a slower twin one step at a time
#      (SLVT to LVT to RVT), and then, in the functional constants only, the
#      capture register's clock cells a faster one, each kept only where the
#      endpoint's hold slack improves and the worst setup slack stays at the
#      setup target or above (or at its value after step 1, if lower); the
#      shift pass's changes are then checked in the functional constants and
#      undone, latest first, while they cost functional setup or hold.
# The specification allows up to 25 % SLVT cells; the count is printed.

foreach name {PAU_VT_SETUP_TARGET PAU_VT_HOLD_TARGET PAU_VT_CLOCK_SLEW_LIMIT} {
    if {![env_var_exists_and_non_empty $name]} {
        error "eco_vt: $name is not set"
    }
}
# The SDC that the stage loaded, whose port budgets are measured again.
if {![info exists ::pau_vt_sdc] || ![file exists $::pau_vt_sdc]} {
    error "eco_vt: ::pau_vt_sdc names no SDC file"
}
# Units. The targets are in ps. find_timing_paths -slack_max and the slack
# and slew properties of a pin take and give times in the user's units, which
# the ASAP7 Liberty sets to ps; sta::worst_slack_cmd gives seconds, which
# pau_vt_worst scales to ps. Up to commit 590addd this script passed its
# targets in seconds to the first kind (runs/closure.rst, section 12), so it
# worked to 0 ps. The check below stops the ECO if the user's time unit is
# not 1 ps.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "eco_vt: the user's time unit is [sta::unit_scale time] s, the targets are in ps"
}
set vt_setup_target [expr {double($::env(PAU_VT_SETUP_TARGET))}]
set vt_hold_target  [expr {double($::env(PAU_VT_HOLD_TARGET))}]
set vt_clock_slew   [expr {double($::env(PAU_VT_CLOCK_SLEW_LIMIT))}]

# inst name -> master before this ECO
set ::pau_vt_original [dict create]

proc pau_vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        return $vt
    }
    return ""
}

# Swaps an instance to the twin of threshold voltage vt. Returns 1 if it
# changed. Macros, fill, tap and cells without twins are left alone.
proc pau_vt_swap {inst vt} {
    set master [get_property $inst ref_name]
    set now [pau_vt_of $master]
    if {$now eq "" || $now eq $vt} {
        return 0
    }
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" twin
    set cells [get_lib_cells -quiet */$twin]
    if {[llength $cells] == 0} {
        error "eco_vt: no library cell $twin for [get_full_name $inst]"
    }
    set name [get_full_name $inst]
    if {![dict exists $::pau_vt_original $name]} {
        dict set ::pau_vt_original $name $master
    }
    replace_cell $inst [lindex $cells 0]
    return 1
}

# One step slower (SL to L, L to R) or faster (R to L, L to SL).
proc pau_vt_step {inst direction} {
    set order {R L SL}
    set now [pau_vt_of [get_property $inst ref_name]]
    if {$now eq ""} {
        return 0
    }
    set i [lsearch $order $now]
    set j [expr {$direction eq "slower" ? $i - 1 : $i + 1}]
    if {$j < 0 || $j >= [llength $order]} {
        return 0
    }
    return [pau_vt_swap $inst [lindex $order $j]]
}

proc pau_vt_worst {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# Names of the instances of a path's data points (the clock network
# excluded). Path ends do not outlive a change of cell, so each list of paths
# is read into names before anything changes.
proc pau_vt_path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[sta::is_clock $pin]} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        lappend cells [get_full_name $inst]
    }
    return $cells
}

# {endpoint pin name, cell names} of each path under a slack in ps.
proc pau_vt_paths {side slack} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $slack] {
        lappend paths [list [get_full_name [get_property $path_end endpoint]] [pau_vt_path_cells $path_end]]
    }
    return $paths
}

proc pau_vt_slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] ne "CORE"} continue
        set vt [pau_vt_of [$master getName]]
        if {$vt eq ""} continue
        incr total
        if {$vt eq "SL"} {
            incr slvt
        }
    }
    return [format "%d of %d cells SLVT (%.1f %%)" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]
}

# {name, master before, master now} of every cell whose master differs from
# the one before this ECO.
proc pau_vt_changes {} {
    set changes {}
    dict for {name master} $::pau_vt_original {
        set now [get_property [get_cells $name] ref_name]
        if {$now ne $master} {
            lappend changes [list $name $master $now]
        }
    }
    return $changes
}

proc pau_vt_report {what} {
    puts [format "eco_vt: %s: setup %.2f ps, hold %.2f ps, tns %.2f ps, %d slew pins, %d cells changed, %s" \
              $what [pau_vt_worst max] [pau_vt_worst min] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
              [sta::max_slew_violation_count] [llength [pau_vt_changes]] [pau_vt_slvt_share]]
}

proc pau_vt_shift_mode {on} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_case_analysis [expr {$on ? 1 : 0}] [get_ports {scan_en test_mode}]
}

# Names of the clock cells from a register's clock pin up to the clock port,
# nearest first: buffers, inverters and clock gates.
proc pau_vt_clock_cells {register} {
    set cells {}
    set pin [get_pins -quiet $register/CLK]
    while {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        lappend cells [get_full_name $inst]
        set pin ""
        foreach input {A CLK} {
            set next [get_pins -quiet [get_full_name $inst]/$input]
            if {$next ne ""} {
                set pin $next
                break
            }
        }
    }
    return $cells
}

# Tries a clock cell one step faster or slower for setup. Kept only if the
# worst setup slack improves by at least 0.5 ps and the worst hold slack
# stays at or above the lower of the hold target and its value before. Hold
# is read in the functional constants only, since a change of constants
# retimes the whole design; step 4 reads both modes and repairs hold after.
proc pau_vt_try_clock {name direction hold_target} {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set setup_before [pau_vt_worst max]
    set hold_before [pau_vt_worst min]
    if {![pau_vt_step $inst $direction]} {
        return 0
    }
    set setup_after [pau_vt_worst max]
    set hold_after [pau_vt_worst min]
    if {$setup_after < $setup_before + 0.5 || $hold_after < min($hold_target, $hold_before)} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        return 0
    }
    puts [format "eco_vt: clock cell %s %s: setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
              $name $direction $setup_before $setup_after $hold_before $hold_after]
    return 1
}

# Tries a cell one step faster or slower for the hold of one endpoint. Kept
# only if that endpoint's hold slack improves, the worst setup slack stays at
# the floor or above, and the worst hold slack does not fall below the lower
# of the hold target and its value before.
proc pau_vt_try_hold {name direction endpoint floor hold_target} {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set before [get_property $endpoint slack_min]
    set hold_before [pau_vt_worst min]
    if {![pau_vt_step $inst $direction]} {
        return 0
    }
    if {[pau_vt_worst max] < $floor || [get_property $endpoint slack_min] <= $before
            || [pau_vt_worst min] < min($hold_target, $hold_before)} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        return 0
    }
    lappend ::pau_vt_hold_changes [list $name $master]
    return 1
}

pau_vt_report "before"

# ---------------------------------------------------------------------------
# 1. Setup
# ---------------------------------------------------------------------------

for {set pass 1} {$pass <= 8} {incr pass} {
    set paths [pau_vt_paths max $vt_setup_target]
    set changed 0
    foreach path $paths {
        foreach name [lindex $path 1] {
            incr changed [pau_vt_swap [get_cells $name] SL]
        }
    }
    puts "eco_vt: setup pass $pass: [llength $paths] endpoints under the target, $changed cells to SLVT"
    if {$changed == 0} break
}
pau_vt_report "after setup, data paths"

# What the data paths cannot make up comes from the clock: the launch
# register's clock cells one step faster, or the capture register's one step
# slower, up to six of them nearest the register, each kept only if it helps the worst
# setup slack and keeps hold (pau_vt_try_clock).
for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $vt_setup_target]
    set pairs {}
    foreach path_end $ends {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        # A port's pin has no hierarchy separator in its name.
        set launch  [expr {[string first / [get_full_name $start]] < 0 ? "" : [get_full_name [get_cells -of_objects $start]]}]
        set capture [expr {[string first / [get_full_name $end]] < 0 ? "" : [get_full_name [get_cells -of_objects $end]]}]
        lappend pairs [list $launch $capture]
    }
    if {[llength $pairs] == 0} break
    set changed 0
    foreach pair [lsort -unique $pairs] {
        lassign $pair launch capture
        set launch_cells  [expr {$launch eq "" ? {} : [lrange [pau_vt_clock_cells $launch] 0 5]}]
        set capture_cells [expr {$capture eq "" ? {} : [lrange [pau_vt_clock_cells $capture] 0 5]}]
        foreach name $launch_cells {
            if {$name ni $capture_cells} {
                incr changed [pau_vt_try_clock $name faster $vt_hold_target]
            }
        }
        foreach name $capture_cells {
            if {$name ni $launch_cells} {
                incr changed [pau_vt_try_clock $name slower $vt_hold_target]
            }
        }
    }
    puts "eco_vt: setup clock pass $pass: [llength $ends] endpoints under the target, $changed clock cells changed"
    if {$changed == 0} break
}
pau_vt_report "after setup"

# ---------------------------------------------------------------------------
# 2. Slew
# ---------------------------------------------------------------------------

proc pau_vt_slew_pins {} {
    set pins {}
    foreach name [pau_eco_slew_violators $::env(RESULTS_DIR)/eco/vt_slew.rpt] {
        lappend pins [get_pins $name]
    }
    return $pins
}

for {set pass 1} {$pass <= 2} {incr pass} {
    set changed 0
    foreach pin [pau_vt_slew_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            incr changed [pau_vt_swap [get_cells -of_objects $driver] SL]
        }
    }
    puts "eco_vt: slew pass $pass: $changed drivers to SLVT"
    if {$changed == 0} break
}
pau_vt_report "after slew"

# ---------------------------------------------------------------------------
# 3. Clock slew
# ---------------------------------------------------------------------------

set changed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} continue
    if {[get_property $pin slew_max] <= $vt_clock_slew} continue
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if {[pau_vt_swap $cell SL]} {
            puts [format "eco_vt: clock pin %s/CLK at %.1f ps, driver %s to SLVT" [$inst getName] [get_property $pin slew_max] [get_full_name $cell]]
            incr changed
        }
    }
}
puts "eco_vt: $changed clock drivers to SLVT"
pau_vt_report "after clock slew"

# ---------------------------------------------------------------------------
# 3b. Register spread of clk (eco_skew.tcl), where PAU_VT_SKEW is 1
# ---------------------------------------------------------------------------

if {[env_var_equals PAU_VT_SKEW 1]} {
    source $::env(PAU_FLOW)/eco_skew.tcl
} else {
    puts "eco_vt: register spread step skipped, PAU_VT_SKEW is not 1"
}

# ---------------------------------------------------------------------------
# 4. Hold, in both modes' constants
# ---------------------------------------------------------------------------

set setup_floor [expr {min($vt_setup_target, [pau_vt_worst max])}]

# Sign-off chooses the ports' reference register on the tree as it is, and
# steps 1, 3 and 4 change clock cells, so the port budgets are measured
# again before each round (eco_port_budgets.tcl). On the base revision the
# reference moved from g_bank[6].u_bank.queue_word[158] to
# u_ingress/g_entry[7].parent[0] once the ECO had changed clock cells. A
# second round runs only if the first changed a clock cell.
for {set round 1} {$round <= 2} {incr round} {
    pau_port_budgets_adjust $::pau_vt_sdc
    pau_vt_report "hold round $round, ports measured again"
    set ::pau_vt_hold_clock_cells 0
    set func_hold [pau_vt_worst min]
    foreach mode {func shift} {
        pau_vt_shift_mode [expr {$mode eq "shift"}]
        set ::pau_vt_hold_changes {}
        for {set pass 1} {$pass <= 4} {incr pass} {
            set paths [pau_vt_paths min $vt_hold_target]
            if {[llength $paths] == 0} break
            set changed 0
            foreach path $paths {
                lassign $path endpoint_name names
                set endpoint [get_pins -quiet $endpoint_name]
                if {$endpoint eq ""} {
                    set endpoint [get_ports $endpoint_name]
                }
                foreach name $names {
                    if {[get_property $endpoint slack_min] >= $vt_hold_target} break
                    incr changed [pau_vt_try_hold $name slower $endpoint $setup_floor $vt_hold_target]
                }
                # Then, in the functional constants, the capture register's
                # clock cells one step faster, up to six nearest the register.
                # A clock cell moves every register under it, and the shift
                # constants leave the functional paths untimed.
                if {$mode eq "func" && [string first / $endpoint_name] >= 0} {
                    set capture [get_full_name [get_cells -of_objects $endpoint]]
                    foreach name [lrange [pau_vt_clock_cells $capture] 0 5] {
                        if {[get_property $endpoint slack_min] >= $vt_hold_target} break
                        if {[pau_vt_try_hold $name faster $endpoint $setup_floor $vt_hold_target]} {
                            # With the register spread step on, a faster
                            # clock cell must also keep the spread within
                            # its limit (eco_skew.tcl).
                            if {[env_var_equals PAU_VT_SKEW 1] && ![pau_skew_within_limit]} {
                                lassign [lindex $::pau_vt_hold_changes end] undo_name undo_master
                                replace_cell [get_cells $undo_name] [lindex [get_lib_cells */$undo_master] 0]
                                set ::pau_vt_hold_changes [lrange $::pau_vt_hold_changes 0 end-1]
                                puts "eco_vt: clock cell $name faster for the hold of $endpoint_name undone, register spread over its limit"
                                continue
                            }
                            puts "eco_vt: clock cell $name faster for the hold of $endpoint_name"
                            incr ::pau_vt_hold_clock_cells
                            incr changed
                        }
                    }
                }
            }
            puts "eco_vt: hold $mode pass $pass: [llength $paths] endpoints under the target, $changed cells slower"
            if {$changed == 0} break
        }
        pau_vt_report "after hold, $mode"
        if {$mode eq "func"} {
            set func_hold [pau_vt_worst min]
        }
    }
    pau_vt_shift_mode 0

    # The shift pass was timed in the shift constants alone. Its changes stay
    # only while the functional setup and hold hold: the latest goes back first
    # until both are at or above what they were before it.
    set undone 0
    foreach change [lreverse $::pau_vt_hold_changes] {
        if {[pau_vt_worst max] >= $setup_floor && [pau_vt_worst min] >= min($vt_hold_target, $func_hold)} break
        lassign $change name master
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        incr undone
    }
    puts "eco_vt: $undone of [llength $::pau_vt_hold_changes] shift-mode changes undone for the functional timing"
    if {$::pau_vt_hold_clock_cells == 0} break
}

pau_vt_report "after"

# The list of changes, for review: instance, master before, master after.
set handle [open $::env(RESULTS_DIR)/eco/vt_changes.txt w]
puts $handle "# eco_vt.tcl: cells whose threshold voltage this ECO changed (instance, before, after)"
foreach change [pau_vt_changes] {
    puts $handle [join $change " "]
}
close $handle
puts "eco_vt: [llength [pau_vt_changes]] cells changed threshold voltage, listed in eco/vt_changes.txt"
