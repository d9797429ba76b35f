# ---------------------------------------------------------------------------
# clock_gating.tcl  Flip-flops behind clock gates and ungated enables
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make check-gating) on ODB_FILE.

# Flip-flops that hold their value without a clock gate. Each entry is a
# list of a glob pattern on the instance name, with escapes removed
# (g_bank[3].u_bank...), and the written reason.
set ungated_reasons {
    {u_ingress/pair_older*
     "age-order bits, each formed in every cycle from its own value and two entries' writes"}
    {u_ingress/kept*
     "each bit loads under its own entry's write, a group of one, where a gate is larger than the multiplexer"}
    {u_ingress/slot_valid*
     "valid flags, set and cleared in every cycle from their own value"}
    {u_ingress/req_ready*
     "ready flags, formed in every cycle from the slot state, which their own transfer changes"}
    {u_compact.g_queue*.entry_valid*
     "valid flags, set and cleared in every cycle from their own value"}
    {u_egress.g_lane*_valid*
     "valid flags, set and cleared in every cycle from their own value or under an enable of their own"}
    {u_regs/*_count*
     "event counters, which add the cycle's events in every cycle"}
    {u_regs/*_sticky*
     "sticky status bits, set by events and cleared by a read, formed in every cycle"}
    {u_regs/min_mode_pending*
     "pending mode change of the final revision, a single flip-flop under an enable of its own"}
    {u_sweeper.*
     "command state machine, next state formed in every cycle, enables of single flip-flops"}
    {u_apb_bridge.bridge_request*
     "handshake request level, a single flip-flop under an enable of its own"}
}

# A load-enable multiplexer is looked for this many cell levels back from
# the D pin. Buffers and inverters are not counted as levels. Three levels
# miss the hold path of the banks' head_valid flip-flops.
set feedback_levels 4

if {![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)]} {
    error "clock_gating: no database ODB_FILE"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

foreach entry $ungated_reasons {
    if {[llength $entry] != 2 || [string trim [lindex $entry 1]] eq ""} {
        error "clock_gating: reasons entry without a pattern and a reason: $entry"
    }
}

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} { return flop }
    if {[regexp {^ICG} $name]} { return gate }
    if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $name]} { return buffer }
    return logic
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# Top-level unit of an instance, for the tables
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_bank\[[0-9]+\]|u_[a-z_]+)[./]} $name -> unit]} {
        if {[regexp {^u_[a-z_]+_reset$} $unit]} { return resets }
        return $unit
    }
    return others
}

# ---------------------------------------------------------------------------
# Clock source of a net
# ---------------------------------------------------------------------------

# Returns "gate NAME", "port NAME" or "other TEXT", following buffers and
# inverters back from the flip-flop. Results are kept by net.
set clock_source [dict create]

proc trace_clock {net} {
    global clock_source
    set path {}
    set result ""
    for {set step 0} {$step < 100} {incr step} {
        set key [$net getName]
        if {[dict exists $clock_source $key]} {
            set result [dict get $clock_source $key]
            break
        }
        lappend path $key
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            if {[llength $ports] == 1 && [lindex $ports 0] in {clk pclk}} {
                set result [list port [lindex $ports 0]]
            } else {
                set result [list other "net $key has no driver"]
            }
            break
        }
        set inst [$driver getInst]
        switch -- [cell_kind $inst] {
            gate {
                if {[[$driver getMTerm] getName] eq "GCLK"} {
                    set result [list gate [$inst getName]]
                } else {
                    set result [list other "gate pin [$inst getName]/[[$driver getMTerm] getName]"]
                }
                break
            }
            buffer {
                set inputs [input_nets $inst]
                if {[llength $inputs] != 1} {
                    set result [list other "buffer [$inst getName] has [llength $inputs] inputs"]
                    break
                }
                set net [lindex $inputs 0]
            }
            default {
                set result [list other "[$inst getName] ([[$inst getMaster] getName])"]
                break
            }
        }
    }
    if {$result eq ""} {
        set result [list other "no source within 100 cells"]
    }
    foreach key $path {
        dict set clock_source $key $result
    }
    return $result
}

# ---------------------------------------------------------------------------
# Feedback from the flip-flop's own output to its D pin
# ---------------------------------------------------------------------------

# The fan-in cone stops at flip-flops, gates, macros and ports. Each net is
# entered once, at the lowest level at which it is reached.
proc has_feedback {flop limit} {
    set start [[$flop findITerm D] getNet]
    if {$start eq "NULL"} { return 0 }
    set queue [list [list $start 0]]
    set seen [dict create [$start getName] 1]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net level
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {$inst eq $flop} { return 1 }
        set kind [cell_kind $inst]
        if {$kind ni {logic buffer}} continue
        set next [expr {$kind eq "logic" ? $level + 1 : $level}]
        if {$next > $limit} continue
        foreach input [input_nets $inst] {
            set key [$input getName]
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lappend queue [list $input $next]
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Flip-flops and gates
# ---------------------------------------------------------------------------

set gates [dict create]
set flops {}
foreach inst [$block getInsts] {
    switch -- [cell_kind $inst] {
        gate { dict set gates [$inst getName] 0 }
        flop { lappend flops $inst }
    }
}
if {[llength $flops] == 0} {
    error "clock_gating: no flip-flops in $::env(ODB_FILE)"
}
if {[dict size $gates] == 0} {
    error "clock_gating: no clock gates in $::env(ODB_FILE)"
}

# Count by unit and field
set units [dict create]
proc count_unit {unit field} {
    global units
    dict set units $unit $field [expr {[dict get $units $unit $field] + 1}]
}

set untraced {}
set listed [dict create]
set unlisted {}
set counts [dict create gated 0 every_cycle 0 with_reason 0]
foreach flop $flops {
    set name [$flop getName]
    set unit [unit_of $name]
    foreach field {total gated every_cycle ungated} {
        if {![dict exists $units $unit $field]} { dict set units $unit $field 0 }
    }
    count_unit $unit total

    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        lappend untraced "$name: clock pin unconnected"
        continue
    }
    lassign [trace_clock [$clock_pin getNet]] source detail
    switch -- $source {
        gate {
            dict incr gates $detail
            dict incr counts gated
            count_unit $unit gated
            continue
        }
        other {
            lappend untraced "$name: $detail"
            continue
        }
    }

    if {![has_feedback $flop $feedback_levels]} {
        dict incr counts every_cycle
        count_unit $unit every_cycle
        continue
    }

    # Ungated enable: the first matching pattern gives the reason
    count_unit $unit ungated
    set plain [string map {\\ ""} $name]
    set reason ""
    foreach entry $ungated_reasons {
        if {[string match [lindex $entry 0] $plain]} {
            dict lappend listed [lindex $entry 0] $plain
            dict incr counts with_reason
            set reason [lindex $entry 1]
            break
        }
    }
    if {$reason eq ""} { lappend unlisted $plain }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts [format "clock_gating: %-14s %7s %7s %7s %9s" unit flops gated loading ungated]
dict for {unit fields} [lsort -stride 2 -dictionary $units] {
    dict with fields {
        puts [format "clock_gating: %-14s %7d %7d %7d %9d" $unit $total $gated $every_cycle $ungated]
    }
}

set sizes [lsort -integer [dict values $gates]]
set flop_count [llength $flops]
puts [format "clock_gating: %d flip-flops, %d behind a gate, %d loading every cycle, %d ungated enable with reason" \
    $flop_count [dict get $counts gated] [dict get $counts every_cycle] [dict get $counts with_reason]]
puts [format "clock_gating: %d clock gates, flip-flops a gate %d / %.1f / %d (min / mean / max)" \
    [llength $sizes] [lindex $sizes 0] [expr {double([dict get $counts gated]) / [llength $sizes]}] [lindex $sizes end]]

foreach entry $ungated_reasons {
    lassign $entry pattern reason
    if {![dict exists $listed $pattern]} continue
    set names [dict get $listed $pattern]
    puts [format "clock_gating: %5d ungated %s (%s)" [llength $names] $pattern [lrange $names 0 2]]
    puts "clock_gating:       reason: $reason"
}

if {[llength $untraced] > 0} {
    foreach line [lrange $untraced 0 9] {
        puts "clock_gating: FAIL clock not traced, $line"
    }
    error "clock_gating: [llength $untraced] flip-flops with a clock traced to neither a gate nor clk or pclk"
}

if {[llength $unlisted] > 0} {
    set by_unit [dict create]
    foreach name $unlisted {
        dict lappend by_unit [unit_of $name] $name
    }
    dict for {unit names} [lsort -stride 2 -dictionary $by_unit] {
        puts [format "clock_gating: FAIL %5d ungated enable without reason in %s (%s)" \
            [llength $names] $unit [lrange $names 0 2]]
    }
    error "clock_gating: [llength $unlisted] ungated enable flip-flops match no listed reason"
}
puts "clock_gating: PASS, every ungated enable has a reason"
