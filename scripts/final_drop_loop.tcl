# ---------------------------------------------------------------------------
# final_drop_loop.tcl  Bank loop slack from each SRAM, slow corner
# ---------------------------------------------------------------------------
# Runs in OpenROAD (scripts/final_drop.py) on LOOP_ODB with the sign-off
# parasitics LOOP_SPEF, and writes LOOP_OUT.tsv and LOOP_OUT.rpt.

foreach name {LOOP_ODB LOOP_SPEF LOOP_LIBERTY LOOP_SDC LOOP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "final_drop_loop: $name is not set"
    }
}
foreach file [concat $::env(LOOP_ODB) $::env(LOOP_SPEF) $::env(LOOP_LIBERTY) $::env(LOOP_SDC)] {
    if {![file exists $file]} {
        error "final_drop_loop: no file $file"
    }
}
set out $::env(LOOP_OUT)
file delete $out.tsv $out.rpt

# ---------------------------------------------------------------------------
# Design, parasitics and constraints
# ---------------------------------------------------------------------------

foreach library $::env(LOOP_LIBERTY) {
    read_liberty $library
}
read_db $::env(LOOP_ODB)

# The extractor writes '|' as the hierarchy divider of its SPEF.
proc read_parasitics {} {
    set divider [lindex [exec grep -m1 DIVIDER $::env(LOOP_SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(LOOP_SPEF)
    sta::set_path_divider /
}
read_parasitics

# The port budgets in the SDC count from the built tree's mean arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE)   slow
cd [file dirname [file dirname [file normalize [info script]]]]
source $::env(LOOP_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation

# A net model reduced while the SDC asked for arrivals is not updated by a
# later set_load, so the parasitics are read again.
read_parasitics

# ---------------------------------------------------------------------------
# Worst path from each SRAM to a register of its own bank
# ---------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $macros] != 16} {
    error "final_drop_loop: found [llength $macros] fakeram_256x64 instances, not 16"
}

set data_pins [all_registers -data_pins]
set file [open $out.tsv w]
puts $file [join {bank slack_ns startpoint endpoint} \t]
set worst_end ""
set worst_slack 1e30
foreach macro $macros {
    set name [get_full_name $macro]
    if {![regexp {^(.*)\.u_sram\.u_macro$} $name -> bank]} {
        error "final_drop_loop: SRAM $name is not a bank's u_sram.u_macro"
    }
    set bank_pins {}
    foreach pin $data_pins {
        set pin_name [get_full_name $pin]
        if {[string first "$bank." $pin_name] == 0 || [string first "$bank/" $pin_name] == 0} {
            lappend bank_pins $pin
        }
    }
    if {[llength $bank_pins] == 0} {
        error "final_drop_loop: no registers found in $bank"
    }
    set ends [find_timing_paths -from $macro -to $bank_pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "final_drop_loop: no timed path from $name to a register of $bank"
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e9}]
    puts $file [join [list $bank [format %.6f $slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_end [list $macro $bank_pins]
    }
}

# ---------------------------------------------------------------------------
# Whole-design worst slack, for comparison with the sign-off run
# ---------------------------------------------------------------------------

puts $file [join [list design [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]] - -] \t]
close $file

lassign $worst_end macro bank_pins
report_checks -from $macro -to $bank_pins -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out.rpt
puts "final_drop_loop: wrote $out.tsv and $out.rpt"
