# ---------------------------------------------------------------------------
# eco_port_budgets.tcl  Port budgets of the ECO, measured as sign-off does
# ---------------------------------------------------------------------------
# Sourced by the finish-stage ECO (hooks/pre_final_report.tcl) after the
# extracted parasitics are read and the clocks propagated.
#
# The constraints time each port from the register whose clock arrives
# nearest the clock's mean arrival (at_mean_arrival of the sign-off command's
# SDC helper). Sign-off chooses that register again on the routed tree, in a
# session of one corner. The flow's SDC keeps the register chosen at clock
# tree synthesis, which on the routed tree is no longer near the mean: on the
# routed base, sign-off launched the inputs at 287.2 ps at FF, from
# g_bank[6].u_bank.queue_word[158], and this stage from
# u_ingress/pair_older[61] at 307.3 ps, so that sign-off found hold misses of
# up to -8.6 ps on scan_in and req_vertex inputs that read +3.8 and +12.5 ps
# here.
#
# Here sign-off's choice is made again on this stage's timing: for each clock
# and corner, the register whose clock arrives nearest that corner's mean.
# Each port delay with a reference pin is then moved by the distance between
# the flow's reference and that register (early arrival at the fast corner
# for min delays, late arrival at the slow corner for max delays), where that
# makes the check harder, plus a tolerance. pau_port_budgets_restore puts the
# flow's values back before the stage writes its reports and SDC.

source /opt/signoff/sdc.tcl

# Tolerance in ps.
set ::pau_port_tolerance 2.0

# {clock {corner pin}}: the register nearest the mean at each corner alone.
proc pau_port_nearest {} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set nearest [dict create]
    dict for {clock pins} $all {
        set sums [dict create]
        set counts [dict create]
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict incr counts $corner
                if {[dict exists $sums $corner]} {
                    dict set sums $corner [expr {[dict get $sums $corner] + $time}]
                } else {
                    dict set sums $corner $time
                }
            }
        }
        dict for {corner sum} $sums {
            set mean [expr {$sum / [dict get $counts $corner]}]
            set best ""
            set best_off 0.0
            dict for {pin corners} $pins {
                if {![dict exists $corners $corner]} continue
                set off [expr {abs([dict get $corners $corner] - $mean)}]
                set name [sta::get_full_name $pin]
                if {$best eq "" || $off < $best_off || ($off == $best_off && [string compare $name $best] < 0)} {
                    set best $name
                    set best_off $off
                }
            }
            dict set nearest $clock $corner $best
        }
    }
    return $nearest
}

# Early (min) or late (max) arrival in ps of a clock's rise at a register's
# clock pin, at one corner.
proc pau_port_arrival_ps {pin_name clock corner side} {
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        error "port budgets: no pin $pin_name"
    }
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $clock $corner rise]
    if {![dict exists $times $key]} {
        error "port budgets: no $side arrival of $clock at $corner on $pin_name"
    }
    return [expr {[dict get $times $key] * 1e12}]
}

# Reads the port delays with a reference pin from the SDC that the stage
# loaded. Every such line must be understood.
proc pau_port_budget_lines {sdc_file} {
    set handle [open $sdc_file r]
    set text [read $handle]
    close $handle
    set lines {}
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![string match "*-reference_pin*" $line]} continue
        if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
                $line -> direction value clock side reference port]} {
            error "port budgets: unparsed line in $sdc_file: $line"
        }
        lappend lines [list $direction $value $clock $side $reference $port]
    }
    if {[llength $lines] == 0} {
        error "port budgets: no port delay with a reference pin in $sdc_file"
    }
    return $lines
}

proc pau_port_set {direction value clock side reference port} {
    set_${direction}_delay $value -clock [get_clocks $clock] -$side -add_delay \
        -reference_pin [get_pins $reference] [get_ports $port]
}

proc pau_port_budgets_adjust {sdc_file} {
    global pau_port_lines pau_port_tolerance
    set pau_port_lines [pau_port_budget_lines $sdc_file]
    set nearest [pau_port_nearest]
    set offsets [dict create]
    set moved 0
    foreach entry $pau_port_lines {
        lassign $entry direction value clock side reference port
        set corner [expr {$side eq "min" ? "fast" : "slow"}]
        set key $clock,$reference,$corner,$side
        if {![dict exists $offsets $key]} {
            if {![dict exists $nearest $clock $corner]} {
                error "port budgets: no register of $clock at $corner"
            }
            set chosen [dict get $nearest $clock $corner]
            set d [expr {[pau_port_arrival_ps $reference $clock $corner $side] \
                         - [pau_port_arrival_ps $chosen $clock $corner $side]}]
            dict set offsets $key $d
            puts [format "port budgets: %s %s at %s: the flow's reference %s arrives %+.1f ps from %s" \
                      $clock $side $corner $reference $d $chosen]
        }
        set d [dict get $offsets $key]
        # d > 0: sign-off's reference arrives earlier than the flow's.
        # Input min: sign-off launches earlier when d > 0. Input max: later
        # when d < 0. Output min: the external hold edge is later when d < 0.
        # Output max: the external capture is earlier when d > 0.
        switch -- $direction,$side {
            input,min  { set shift [expr {-max(0.0, $d) - $pau_port_tolerance}] }
            input,max  { set shift [expr {max(0.0, -$d) + $pau_port_tolerance}] }
            output,min { set shift [expr {-max(0.0, -$d) - $pau_port_tolerance}] }
            output,max { set shift [expr {max(0.0, $d) + $pau_port_tolerance}] }
        }
        pau_port_set $direction [expr {$value + $shift}] $clock $side $reference $port
        incr moved
    }
    puts "port budgets: $moved port delays moved to sign-off's reference"
}

proc pau_port_budgets_restore {} {
    global pau_port_lines
    foreach entry $pau_port_lines {
        pau_port_set {*}$entry
    }
    puts "port budgets: [llength $pau_port_lines] port delays restored"
}
