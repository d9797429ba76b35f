# ---------------------------------------------------------------------------
# sram_hold_buffers.tcl  Hold buffers ahead of the SRAM inputs
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make count-hold) on ODB_FILE.

if {![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)]} {
    error "sram_hold_buffers: no database ODB_FILE"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Driver instance of a net, or "" for a port or an undriven net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The resizer names its hold buffers hold<N>. A chain of them, each with one
# input, stands between the launching logic and the SRAM pin.
proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    return $inputs
}

# Hold buffers in the whole design
set total 0
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} { incr total }
}

# Walk back from every SRAM input through hold buffers
set macros 0
set pins 0
set seen [dict create]
set worst 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    incr macros
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "sram_hold_buffers: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr pins
        set depth 0
        set driver [driver_of $net]
        while {$driver ne "" && [is_hold_buffer $driver]} {
            dict set seen [$driver getName] 1
            incr depth
            set inputs [single_input $driver]
            if {[llength $inputs] != 1} break
            set driver [driver_of [[lindex $inputs 0] getNet]]
        }
        if {$depth > $worst} { set worst $depth }
    }
}
if {$macros != 16 || $pins == 0} {
    error "sram_hold_buffers: found $macros SRAMs and $pins inputs in $::env(ODB_FILE)"
}

set count [dict size $seen]
puts [format "sram_hold_buffers: %d hold buffers in chains to %d SRAM inputs (%.2f an input, longest %d)" \
    $count $pins [expr {double($count) / $pins}] $worst]
puts [format "sram_hold_buffers: %d hold buffers in the design" $total]
