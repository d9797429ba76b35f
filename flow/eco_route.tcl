# ---------------------------------------------------------------------------
# eco_route.tcl  Placement and routing steps shared by the finish stage's ECOs
# ---------------------------------------------------------------------------
# Sourced by hooks/pre_final_report.tcl (PAU_ECO=1) and eco_slew.tcl.

# name -> {master x y orientation} of every instance.
proc pau_eco_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Legalizes new and changed cells only: every placed cell that is as it was
# in cells_before is locked around detailed_placement. Cells moved by
# legalization lost the pin access of their neighbours' wires in the
# routing ECO's first trial (DRT-1231).
proc pau_eco_legalize_new {block cells_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict get $cells_before $name] eq $now} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Removes the wire of every signal net; returns how many were removed.
proc pau_eco_destroy_wires {block} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Routes what has no wire. A pin that lost its access point stops the router
# (DRT-1231): the wire of that pin's net is removed as well and routing runs
# again, twice at most.
proc pau_eco_detailed_route {block drc_report} {
    set route_args [list -output_drc $drc_report -verbose 1]
    set log_file [lindex [glob -nocomplain $::env(LOG_DIR)/6_report.tmp.log $::env(LOG_DIR)/6_report.log] 0]
    if {$log_file eq ""} {
        error "eco: no log of this stage in $::env(LOG_DIR)"
    }
    for {set attempt 1} {1} {incr attempt} {
        set log_start [file size $log_file]
        if {![catch {detailed_route {*}$route_args} message]} break
        if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
            error "eco: detailed routing stopped: $message"
        }
        set handle [open $log_file r]
        seek $handle $log_start
        set text [read $handle]
        close $handle
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {[llength $pins] == 0} {
            error "eco: DRT-1231 without a pin name in $log_file"
        }
        foreach {line pin_name} $pins {
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for pin $pin_name"
            }
            set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: attempt $attempt, wire of [$net getName] removed for $pin_name"
        }
    }
}
