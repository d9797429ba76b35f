# ---------------------------------------------------------------------------
# scan_netlist.tcl  Logical netlist of a database for scan simulation
# ---------------------------------------------------------------------------

read_db $::env(ODB_FILE)

# Physical-only masters
# Taps, fillers and decaps carry no logic and have no simulation model, so
# they are left out of the netlist. Any other master without signal pins is
# an error, because the simulation would elaborate it as an unknown module.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {[$master isFiller] || $signal_pins == 0
            || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
puts "scan_netlist: [llength $physical] physical-only masters, $removed instances left out"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# Clock gates
# Names are written as the netlist shows them, without the escapes of the
# database. The trace fails on an empty list.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [string map {\\ {}} [$inst getName]]
    }
}
set gate_file [open $::env(GATE_FILE) w]
foreach gate [lsort $gates] {
    puts $gate_file $gate
}
close $gate_file
puts "scan_netlist: [llength $gates] clock gates"
