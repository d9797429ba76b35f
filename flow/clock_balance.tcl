# ---------------------------------------------------------------------------
# clock_balance.tcl  Delay on early branches of the built tree
# ---------------------------------------------------------------------------

namespace eval pau::balance {

    variable delay_cell  BUFx2_ASAP7_75t_L
    variable inserted    0

    proc block {} {
        return [ord::get_db_block]
    }

    proc is_register {master} {
        return [regexp {^(SDFH|DFF)} $master]
    }

    proc is_sram {master} {
        return [string match fakeram* $master]
    }

    # Output net of a tree cell, or NULL for a leaf
    proc child_net {inst} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$inst findITerm GCLK] getNet]
        }
        if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
            return [[$inst findITerm Y] getNet]
        }
        return NULL
    }

    proc arrival {inst pin} {
        return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
    }

    # Least spare delay below each tree cell: the target arrival less the
    # arrival of each register (the SRAM's target is earlier by its lead).
    # Cells are keyed by name in the dict given.
    proc spare {net target lead spare_name} {
        upvar 1 $spare_name spare_of
        set least 1e30
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_register $master] && $pin eq "CLK"} {
                set value [expr {$target - [arrival $inst CLK]}]
            } elseif {[is_sram $master] && $pin eq "clk"} {
                set value [expr {$target - $lead - [arrival $inst clk]}]
            } else {
                set child [child_net $inst]
                if {$child eq "NULL"} continue
                set value [spare $child $target $lead spare_of]
                dict set spare_of [$inst getName] $value
            }
            set least [expr {min($least, $value)}]
        }
        return $least
    }

    # Delay cells ahead of each tree cell whose whole branch is early, at the
    # highest such cell, so that one chain serves the whole branch
    proc insert {net applied step spare_of} {
        variable delay_cell
        variable inserted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![dict exists $spare_of $name]} continue
            set extra [expr {[dict get $spare_of $name] - $applied}]
            set count [expr {$extra >= $step ? int($extra / $step) : 0}]
            set pin "$name/[[$iterm getMTerm] getName]"
            set box [$inst getBBox]
            set x [pau::um [$box xMin]]
            set y [pau::um [$box yMin]]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $delay_cell -location [list $x $y] \
                    -load_pins [get_pins $pin] -buffer_name clock_delay
                incr inserted
            }
            insert [child_net $inst] [expr {$applied + $count * $step}] $step $spare_of
        }
    }

    # Registers of a clock and their arrival spread
    proc spread {clock_name} {
        set values {}
        foreach inst [[block] getInsts] {
            if {![is_register [[$inst getMaster] getName]]} continue
            set pin [get_pins "[$inst getName]/CLK"]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} continue
            lappend values [get_property $pin arrival_max_rise]
        }
        set values [lsort -real $values]
        return $values
    }

    # Balance one clock to the arrival that all but the latest part of its
    # registers reach, in a few rounds, since each inserted cell's delay
    # depends on its placement and load.
    proc clock {clock_name root_net lead step rounds} {
        variable inserted
        set before [spread $clock_name]
        set target [lindex $before [expr {int(0.98 * ([llength $before] - 1))}]]
        for {set round 0} {$round < $rounds} {incr round} {
            set spare_of [dict create]
            spare $root_net $target $lead spare_of
            set start $inserted
            insert $root_net 0.0 $step $spare_of
            estimate_parasitics -placement
            puts [format "clock_balance: %s round %d, target %.1f ps, %d delay cells" \
                $clock_name $round $target [expr {$inserted - $start}]]
            if {$inserted == $start} break
        }
        set after [spread $clock_name]
        puts [format "clock_balance: %s registers from %.1f to %.1f ps before, %.1f to %.1f ps after" \
            $clock_name [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]
    }
}
