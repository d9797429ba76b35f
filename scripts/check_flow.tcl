# ---------------------------------------------------------------------------
# check_flow.tcl  Constraints, SRAMs and supplies of a placed database
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make check-flow) on ODB_FILE, for the SDC
# of PAU_MODE (func or shift).

source $::env(SCRIPTS_DIR)/util.tcl

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "check_flow: FAIL $message"
}

foreach name {ODB_FILE PAU_MODE} {
    if {![info exists ::env($name)]} {
        error "check_flow: $name is not set"
    }
}
set mode $::env(PAU_MODE)
set sdc  [file join [file dirname $::env(PAU_SDC)] pau_$mode.sdc]
if {![file exists $::env(ODB_FILE)] || ![file exists $sdc]} {
    error "check_flow: missing $::env(ODB_FILE) or $sdc"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------

# Every object query of the SDC must find something, so wrap the queries.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::check_flow_$query
    proc ::$query {args} [format {
        set found [::check_flow_%1$s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "SDC: %1$s $args matches nothing"
        }
        return $found
    } $query]
}
if {[catch {read_sdc $sdc} message]} {
    fail "SDC: $sdc does not read: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::check_flow_$query ::$query
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

# In shift mode the clock gates are held open by scan_en, which OpenSTA
# treats as a stopped clock, so endpoints are only judged in func mode.
if {$mode eq "func"} {
    set problems [sta::check_timing_cmd 0 0 0 1 1 1 0]
    foreach problem $problems {
        fail "timing: [lindex $problem 0] [lrange $problem 1 10]"
    }
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        fail "SRAM [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "SRAM [$inst getName] leaves the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "SRAM [$inst getName] is in [$inst getOrient]"
    }
}
if {[llength $macros] != 16} {
    fail "[llength $macros] SRAMs, expected 16"
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "SRAMs [$first getName] and [$second getName] overlap"
        }
    }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getBTerms]] == 0} {
        fail "supply $net_name is missing, not special or has no block pin"
        continue
    }
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        fail "supply $net_name: $message"
    }
}
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {[incr open] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$open > 10} {
    fail "$open supply pins are not on their net"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    error "check_flow: $mode: [llength $failures] failures"
}
puts "check_flow: $mode: PASS"
