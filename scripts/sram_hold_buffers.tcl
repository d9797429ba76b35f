# ---------------------------------------------------------------------------
# sram_hold_buffers.tcl  Hold buffers by the pin they protect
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

# ---------------------------------------------------------------------------
# Hold buffers by cause
# ---------------------------------------------------------------------------

# Each hold buffer is followed forward through further hold buffers to the
# pins that its chain feeds: an SRAM input, a scan input (SI, shift paths) or
# anything else (functional paths). A chain that feeds several kinds counts
# under the first of those three.
proc cause_of {inst} {
    set kinds {}
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} {
        error "sram_hold_buffers: hold buffer [$inst getName] drives no net"
    }
    for {set depth 0} {$depth < 64} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[[$load getMaster] getName] eq "fakeram_256x64"} {
                lappend kinds sram
            } elseif {[is_hold_buffer $load]} {
                set next $load
            } elseif {$pin eq "SI"} {
                lappend kinds scan
            } else {
                lappend kinds functional
            }
        }
        foreach port [$net getBTerms] {
            lappend kinds functional
        }
        if {$next eq ""} break
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
    foreach kind {sram scan functional} {
        if {$kind in $kinds} { return $kind }
    }
    error "sram_hold_buffers: hold buffer [$inst getName] feeds no pin"
}

set causes [dict create sram 0 scan 0 functional 0]
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        dict incr causes [cause_of $inst]
    }
}
puts [format "sram_hold_buffers: by cause: %d at SRAM inputs, %d on scan paths, %d on functional paths" \
    [dict get $causes sram] [dict get $causes scan] [dict get $causes functional]]
