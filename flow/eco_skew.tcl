# ---------------------------------------------------------------------------
# eco_skew.tcl  Register spread of clk by threshold-voltage twins of clock cells
# ---------------------------------------------------------------------------
# Sourced by eco_vt.tcl after its clock-slew step (step 3) and before hold
# (step 4), on the extracted wires of the routed database, with both corners
# loaded. It uses the procedures of eco_vt.tcl.
#
# The design plan aims at registers of clk within about 50 ps of each other
# at the slow corner. The tree is balanced on placement estimates, and the
# routed clock wires moved the groups apart: 66.3 ps on the base revision's
# second route and 70.3 ps on the final revision's (make check-skew, with
# the layout's SPEF). A clock cell's twin of another threshold voltage has
# the same abstract, so, as in eco_vt.tcl, no cell moves and no wire is
# drawn again.
#
# The spread is counted as make check-skew counts it: the latest minus the
# earliest late rising arrival at the clock pins of the flip-flops of clk,
# SRAMs left out (their clock is tapped early on purpose). With both corners
# loaded, a pin's late arrival is the slow corner's, the larger; the figure
# at the start is printed, so that it can be compared with make check-skew's.
#
# While the spread is above PAU_VT_SKEW_TARGET (ps), the clock cells of the
# latest register, nearest first and up to six, try a faster twin, and then
# those of the earliest register a slower one. A change is kept only if
#   - the spread falls by at least 0.3 ps, or, where other branches reach the
#     same end, stays within 0.05 ps with fewer registers within 1 ps of
#     that end,
#   - the worst setup slack stays at or above the setup floor (the setup
#     target, or the worst setup slack before this step if lower),
#   - the worst hold slack stays at or above the lower of the hold target and
#     its value before the change (functional constants; step 4 of
#     eco_vt.tcl then repairs hold in both modes), and
#   - for a slower twin, no load of the cell is over the clock slew limit.
# It stops when neither end has a cell left to try, or after 100 changes. Step 4 of eco_vt.tcl
# then keeps a faster clock cell for hold only while the spread stays within
# PAU_VT_SKEW_LIMIT (pau_skew_within_limit).

foreach name {PAU_VT_SKEW_TARGET PAU_VT_SKEW_LIMIT} {
    if {![env_var_exists_and_non_empty $name]} {
        error "eco_skew: $name is not set"
    }
}
set vt_skew_target [expr {double($::env(PAU_VT_SKEW_TARGET))}]
# Hooks are sourced inside a procedure, so what pau_skew_within_limit reads
# is global.
set ::pau_skew_limit [expr {double($::env(PAU_VT_SKEW_LIMIT))}]

# Clock pins of the flip-flops of clk.
proc pau_skew_register_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        error "eco_skew: no flip-flop of clk"
    }
    return $pins
}

# {earliest arrival, latest arrival, earliest pin, latest pin}. A pin without
# an arrival stops the step: the spread would leave it out.
proc pau_skew_extremes {pins} {
    set low 1e30
    set high -1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < -1e20 || $arrival > 1e20} {
            error "eco_skew: no arrival at [get_full_name $pin]"
        }
        if {$arrival < $low} {
            set low $arrival
            set low_pin $pin
        }
        if {$arrival > $high} {
            set high $arrival
            set high_pin $pin
        }
    }
    return [list $low $high $low_pin $high_pin]
}

# Worst slew at the loads of an instance's output, in ps.
proc pau_skew_load_slew {inst} {
    set worst 0.0
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
    }
    return $worst
}

# Registers of the end that a change works on: later than bound (faster) or
# earlier than bound (slower).
proc pau_skew_end_count {pins direction bound} {
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$direction eq "faster" ? $arrival > $bound : $arrival < $bound} {
            incr count
        }
    }
    return $count
}

# Tries one clock cell one step faster or slower. The spread must fall by
# 0.3 ps; or, where other branches reach the same end (ties), it may stay
# within 0.05 ps if fewer registers remain within 1 ps of that end.
proc pau_skew_try {name direction pins setup_floor hold_target slew_limit} {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    lassign [pau_skew_extremes $pins] low high
    set spread [expr {$high - $low}]
    set bound [expr {$direction eq "faster" ? $high - 1.0 : $low + 1.0}]
    set end_before [pau_skew_end_count $pins $direction $bound]
    set hold_before [pau_vt_worst min]
    if {![pau_vt_step $inst $direction]} {
        return 0
    }
    lassign [pau_skew_extremes $pins] low high
    set spread_after [expr {$high - $low}]
    set better [expr {$spread_after < $spread - 0.3}]
    if {!$better && $spread_after <= $spread + 0.05} {
        set better [expr {[pau_skew_end_count $pins $direction $bound] < $end_before}]
    }
    set setup_after [pau_vt_worst max]
    set hold_after [pau_vt_worst min]
    set slew_ok [expr {$direction eq "faster" || [pau_skew_load_slew $inst] <= $slew_limit}]
    if {!$better || $setup_after < $setup_floor
            || $hold_after < min($hold_target, $hold_before) || !$slew_ok} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        return 0
    }
    puts [format "eco_skew: %s %s (%s): spread %.1f to %.1f ps (%.1f to %.1f), setup %.2f ps, hold %.2f to %.2f ps" \
              $name $direction $master $spread $spread_after $low $high $setup_after $hold_before $hold_after]
    return 1
}

# Step 4 of eco_vt.tcl may make a capture register's clock cells faster for
# hold; with this step on, such a change stays only while the spread is
# within PAU_VT_SKEW_LIMIT (ps).
proc pau_skew_within_limit {} {
    lassign [pau_skew_extremes $::pau_skew_pins] low high
    return [expr {$high - $low <= $::pau_skew_limit}]
}

set ::pau_skew_pins [pau_skew_register_pins]
set skew_pins $::pau_skew_pins
set skew_floor [expr {min($vt_setup_target, [pau_vt_worst max])}]
lassign [pau_skew_extremes $skew_pins] low high low_pin high_pin
puts [format "eco_skew: before: clk register spread %.1f ps over %d flip-flops (%.1f to %.1f ps), target %.1f ps" \
          [expr {$high - $low}] [llength $skew_pins] $low $high $vt_skew_target]
# A cell that was refused is tried again only after another change.
set skew_tried [dict create]
set skew_changes 0
while {$high - $low > $vt_skew_target && $skew_changes < 100} {
    set moved 0
    foreach {pin direction} [list $high_pin faster $low_pin slower] {
        set register [get_full_name [get_cells -of_objects $pin]]
        foreach name [lrange [pau_vt_clock_cells $register] 0 5] {
            if {[dict exists $skew_tried "$name $direction"]} continue
            dict set skew_tried "$name $direction" 1
            if {[pau_skew_try $name $direction $skew_pins $skew_floor $vt_hold_target $vt_clock_slew]} {
                set moved 1
                incr skew_changes
                set skew_tried [dict create]
                break
            }
        }
        if {$moved} break
    }
    if {!$moved} {
        puts "eco_skew: no clock cell of the earliest or the latest flip-flop can move"
        break
    }
    lassign [pau_skew_extremes $skew_pins] low high low_pin high_pin
}
puts [format "eco_skew: after: clk register spread %.1f ps (%.1f to %.1f ps), %d clock cells changed, earliest %s, latest %s" \
          [expr {$high - $low}] $low $high $skew_changes [get_full_name $low_pin] [get_full_name $high_pin]]
pau_vt_report "after skew"
