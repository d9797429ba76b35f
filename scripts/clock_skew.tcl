# ---------------------------------------------------------------------------
# clock_skew.tcl  Clock arrival and skew by register group
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make check-skew) on ODB_FILE, for one mode
# (PAU_MODE) and one corner (PAU_CORNER) a session. SPEF_FILE is optional.

foreach name {ODB_FILE PAU_MODE PAU_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_skew: $name is not set"
    }
}
set mode   $::env(PAU_MODE)
set corner $::env(PAU_CORNER)
set limit  [expr {[info exists ::env(SKEW_LIMIT_PS)] && $::env(SKEW_LIMIT_PS) ne "" ? $::env(SKEW_LIMIT_PS) : 50}]
set spef   [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set sdc    [file join [file dirname $::env(PAU_SDC)] pau_$mode.sdc]
foreach file [list $::env(ODB_FILE) $sdc {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $file]} {
        error "clock_skew: missing $file"
    }
}

# ---------------------------------------------------------------------------
# Design, one corner
# ---------------------------------------------------------------------------

# With both corners loaded, arrivals mix the slow and fast delays, so only
# the corner of this run is read.
switch -- $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "clock_skew: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(ODB_FILE)
read_sdc $sdc

foreach clock_name {clk pclk} {
    if {[llength [get_clocks -quiet $clock_name]] == 0} {
        error "clock_skew: no clock $clock_name in $sdc"
    }
}
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF"
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ---------------------------------------------------------------------------
# Register groups
# ---------------------------------------------------------------------------

proc unit_of {name} {
    if {[regexp {^(g_bank\[[0-9]+\]|u_[a-z_]+)[./]} $name -> unit]} {
        if {[regexp {^u_[a-z_]+_reset$} $unit]} { return resets }
        return $unit
    }
    return others
}

# A flip-flop is gated when its clock net leads back through buffers and
# inverters to the output of a clock gate. Results are kept by net.
set behind_gate [dict create]
proc is_gated {iterm} {
    global behind_gate
    set net [$iterm getNet]
    set path {}
    set result 0
    while {$net ne "NULL"} {
        set key [$net getName]
        if {[dict exists $behind_gate $key]} {
            set result [dict get $behind_gate $key]
            break
        }
        lappend path $key
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set result 1
            break
        }
        if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach key $path {
        dict set behind_gate $key $result
    }
    return $result
}

# ---------------------------------------------------------------------------
# Clock pins
# ---------------------------------------------------------------------------

# OpenSTA stops the clock at a gate whose test enable is held at 1 by case
# analysis, which leaves every gated register of shift mode without a clock.
# Arrivals at clock pins do not depend on scan_en, so its case is removed
# after the stopped pins are counted.
set register_pins [all_registers -edge_triggered -clock_pins]
if {[llength $register_pins] == 0} {
    error "clock_skew: no registers in $::env(ODB_FILE)"
}
if {$mode eq "shift"} {
    set stopped 0
    foreach pin $register_pins {
        if {[get_property $pin arrival_max_rise] < -1e20} { incr stopped }
    }
    puts "clock_skew: shift, $stopped register clock pins stopped at gates by the scan_en case, case removed"
    unset_case_analysis [get_ports scan_en]
}

# Late rise arrival of each pin, with the derates of the SDC, so that every
# figure below compares the same edge and derate.
set pins [dict create]
set unclocked {}
proc add_pin {pin kind} {
    global pins unclocked
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || abs($arrival) > 1e20} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        return
    }
    dict set pins $cell_name [list [get_name [lindex $clocks 0]] [unit_of $cell_name] $kind $arrival]
}

foreach pin $register_pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "fakeram_256x64"} {
        add_pin $pin sram
    } elseif {[is_gated [sta::sta_to_db_pin $pin]]} {
        add_pin $pin gated
    } else {
        add_pin $pin ungated
    }
}
foreach cell [get_cells *] {
    if {![string match ICG* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { add_pin $pin gate }
    }
}

if {[llength $unclocked] > 0} {
    foreach line [lrange $unclocked 0 9] {
        puts "clock_skew: FAIL no single clock at $line"
    }
    error "clock_skew: [llength $unclocked] clock pins without exactly one propagated clock"
}

# ---------------------------------------------------------------------------
# Arrivals by clock and group
# ---------------------------------------------------------------------------

set rows [dict create]
dict for {cell_name record} $pins {
    lassign $record clock unit kind arrival
    dict lappend rows [list $clock $unit $kind] $arrival
    if {$kind in {gated ungated}} {
        dict lappend rows [list $clock insertion registers] $arrival
    }
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted { set sum [expr {$sum + $value}] }
    return [list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

puts "clock_skew: $mode mode, $corner corner, $parasitics, late rise arrivals in ps"
puts [format "clock_skew: %-5s %-14s %-9s %6s %8s %8s %8s %7s" clock group kind pins min mean max spread]
foreach clock_name {clk pclk} {
    if {![dict exists $rows [list $clock_name insertion registers]]} {
        error "clock_skew: clock $clock_name reaches no register"
    }
    set keys [lsort -dictionary -index 1 [lsearch -all -inline -index 0 [dict keys $rows] $clock_name]]
    set keys [concat [lsearch -all -inline -index 1 $keys insertion] [lsearch -all -inline -not -index 1 $keys insertion]]
    foreach key $keys {
        lassign $key clock unit kind
        lassign [stats [dict get $rows $key]] count low mean high
        puts [format "clock_skew: %-5s %-14s %-9s %6d %8.1f %8.1f %8.1f %7.1f" \
            $clock $unit $kind $count $low $mean $high [expr {$high - $low}]]
    }
}

# ---------------------------------------------------------------------------
# Skew between launch and capture groups
# ---------------------------------------------------------------------------

# The worst setup path to every register input, launched by a register of
# the same clock. Skew is capture arrival minus launch arrival.
set pairs [dict create]
set path_ends [find_timing_paths -path_delay max -from [all_registers] -to [all_registers -data_pins] \
    -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $path_ends {
    set launch  [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
    set capture [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    if {![dict exists $pins $launch] || ![dict exists $pins $capture]} continue
    lassign [dict get $pins $launch] launch_clock launch_unit launch_kind launch_arrival
    lassign [dict get $pins $capture] capture_clock capture_unit capture_kind capture_arrival
    if {$launch_clock ne $capture_clock} continue
    set skew [expr {$capture_arrival - $launch_arrival}]
    set key [list "$launch_unit $launch_kind" "$capture_unit $capture_kind"]
    if {![dict exists $pairs $key] || abs($skew) > abs([lindex [dict get $pairs $key] 0])} {
        dict set pairs $key [list $skew $launch $capture]
    }
}
if {[dict size $pairs] == 0} {
    error "clock_skew: no register to register path found"
}

# Pairs with an SRAM are listed apart, because its clock is tapped early on
# purpose.
set flop_pairs {}
set sram_pairs {}
dict for {key value} $pairs {
    set item [list $key [expr {abs([lindex $value 0])}] $value]
    if {[string match "* sram" [lindex $key 0]] || [string match "* sram" [lindex $key 1]]} {
        lappend sram_pairs $item
    } else {
        lappend flop_pairs $item
    }
}
puts [format "clock_skew: %d launch and capture group pairs, worst skews:" [dict size $pairs]]
foreach item [concat [lrange [lsort -real -decreasing -index 1 $flop_pairs] 0 2] \
                     [lrange [lsort -real -decreasing -index 1 $sram_pairs] 0 1]] {
    lassign $item key magnitude value
    lassign $key launch_group capture_group
    lassign $value skew launch capture
    puts [format "clock_skew:   %-22s -> %-22s %+7.1f ps (%s -> %s)" $launch_group $capture_group $skew $launch $capture]
}

# ---------------------------------------------------------------------------
# Register spread of clk
# ---------------------------------------------------------------------------

lassign [stats [dict get $rows {clk insertion registers}]] count low mean high
set spread [expr {$high - $low}]
puts [format "clock_skew: clk register spread %.1f ps over %d registers, limit %s ps at the slow corner in func mode" \
    $spread $count $limit]
if {$mode eq "func" && $corner eq "slow" && $spread > $limit} {
    error [format "clock_skew: clk register spread %.1f ps is above %s ps" $spread $limit]
}
puts "clock_skew: PASS $mode $corner"
