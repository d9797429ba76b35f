# ---------------------------------------------------------------------------
# eco_route.tcl  Placement and routing steps shared by the finish stage's ECOs
# ---------------------------------------------------------------------------
# Sourced by hooks/pre_final_report.tcl (PAU_ECO=1), eco_slew.tcl and
# hooks/grt_stage.tcl (the output buffer procedure only).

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

# ---------------------------------------------------------------------------
# Routing among held wires (eco_slew.tcl, PAU_SLEW_ROUTE=held)
# ---------------------------------------------------------------------------
# The router of this OpenROAD build routes every regular net again, so an ECO
# that must keep the other wires routes in a scratch session of its own
# (eco_held_route.tcl): the held nets are made special there, with their
# shapes as special wires, so that the router sees them as fixed; the
# changed nets are routed, and their wires are written out as text and
# replayed here onto the same nets.

# The RECT steps' offsets of a wire, in order. The wire decoder gives Tcl no
# RECT offsets (getRect takes references), so they are read from the wire's
# raw data: a RECT entry (opcode 14) is followed by three operands (11).
proc pau_eco_wire_rects {wire} {
    set rects {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) != 14} continue
        set rect [list [$wire getData $i]]
        for {set j 1} {$j <= 3} {incr j} {
            if {$i + $j >= $count || ([$wire getOpcode [expr {$i + $j}]] & 0x1f) != 11} {
                error "eco: RECT at entry $i of [[$wire getNet] getName] without its three operands"
            }
            lappend rect [$wire getData [expr {$i + $j}]]
        }
        lappend rects $rect
        incr i 3
    }
    return $rects
}

# The wire of a net as text, a line per decoder step. A step that the replay
# cannot write again (junction, short, virtual wire, rule) stops it.
proc pau_eco_wire_text {wire} {
    set rects [pau_eco_wire_rects $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lines {}
    set rect_index 0
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                lappend lines "PATH [[$decoder getLayer] getName] [$decoder getWireType]"
            } $::odb::dbWireDecoder_POINT {
                lappend lines "POINT [$decoder getPoint]"
            } $::odb::dbWireDecoder_POINT_EXT {
                lappend lines "POINT_EXT [$decoder getPoint_ext]"
            } $::odb::dbWireDecoder_VIA {
                lappend lines "VIA [[$decoder getVia] getName]"
            } $::odb::dbWireDecoder_TECH_VIA {
                lappend lines "TECH_VIA [[$decoder getTechVia] getName]"
            } $::odb::dbWireDecoder_RECT {
                if {$rect_index >= [llength $rects]} {
                    error "eco: more RECT steps than raw RECT entries in [[$wire getNet] getName]"
                }
                lappend lines "RECT [lindex $rects $rect_index]"
                incr rect_index
            } $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend lines [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $::odb::dbWireDecoder_BTERM {
                lappend lines [list BTERM [[$decoder getBTerm] getName]]
            } default {
                error "eco: wire step $op of [[$wire getNet] getName] is not written as text"
            }
    }
    rename $decoder ""
    if {$rect_index != [llength $rects]} {
        error "eco: [llength $rects] raw RECT entries, $rect_index RECT steps in [[$wire getNet] getName]"
    }
    return $lines
}

# A block via as text: its name and each box's layer and corners.
proc pau_eco_via_text {via} {
    set line [list VIADEF [$via getName]]
    foreach box [$via getBoxes] {
        lappend line [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $line
}

# Makes a block via from its text, or checks that the one of that name is
# the same.
proc pau_eco_via_define {block line} {
    set tech [[$block getDb] getTech]
    set name [lindex $line 1]
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        if {[pau_eco_via_text $via] ne $line} {
            error "eco: block via $name differs from the routed one"
        }
        return
    }
    set via [odb::dbVia_create $block $name]
    foreach box [lrange $line 2 end] {
        lassign $box layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco: block via $name on unknown layer $layer_name"
        }
        odb::dbBox_create $via $layer $x1 $y1 $x2 $y2
    }
}

# Writes a net's wire again from its text, and checks that it reads back as
# the same text.
proc pau_eco_wire_replay {block net lines} {
    set tech [[$block getDb] getTech]
    if {[$net getWire] ne "NULL"} {
        error "eco: [$net getName] has a wire already"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach line $lines {
        set args [lrange $line 1 end]
        switch -- [lindex $line 0] {
            PATH {
                set layer [$tech findLayer [lindex $args 0]]
                if {$layer eq "NULL"} { error "eco: unknown layer in $line" }
                $encoder newPath $layer [lindex $args 1]
            }
            POINT     { $encoder addPoint {*}$args }
            POINT_EXT { $encoder addPoint {*}$args }
            VIA {
                set via [$block findVia [lindex $args 0]]
                if {$via eq "NULL"} { error "eco: unknown block via in $line" }
                $encoder addVia $via
            }
            TECH_VIA {
                set via [$tech findVia [lindex $args 0]]
                if {$via eq "NULL"} { error "eco: unknown via in $line" }
                $encoder addTechVia $via
            }
            RECT { $encoder addRect {*}$args }
            ITERM {
                set inst [$block findInst [lindex $args 0]]
                if {$inst eq "NULL"} { error "eco: unknown instance in $line" }
                $encoder addITerm [$inst findITerm [lindex $args 1]]
            }
            BTERM {
                set bterm [$block findBTerm [lindex $args 0]]
                if {$bterm eq "NULL"} { error "eco: unknown port in $line" }
                $encoder addBTerm $bterm
            }
            default { error "eco: unknown wire step: $line" }
        }
    }
    $encoder end
    rename $encoder ""
    if {[pau_eco_wire_text $wire] ne $lines} {
        error "eco: the wire of [$net getName] does not read back as written"
    }
}

# Every shape of a net's wire, as {segment layer x1 y1 x2 y2} or
# {techvia|via via x y {x1 y1 x2 y2}} (origin and box): segments
# and vias from the path iterator, and the RECT patches, which it leaves
# out, at the decoder's point and layer.
proc pau_eco_wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set kind techvia
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                    set kind via
                }
                lappend shapes [list $kind $via {*}[$shape getViaXY] $box]
            } else {
                lappend shapes [list segment [$shape getTechLayer] {*}$box]
            }
        }
    }
    set rects [pau_eco_wire_rects $wire]
    if {[llength $rects] > 0} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set index 0
        set point {}
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} break
            if {$op == $::odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
            } elseif {$op == $::odb::dbWireDecoder_RECT} {
                if {$point eq ""} {
                    error "eco: RECT before any point in [[$wire getNet] getName]"
                }
                lassign $point x y
                lassign [lindex $rects $index] dx1 dy1 dx2 dy2
                incr index
                lappend shapes [list segment [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
        rename $decoder ""
        if {$index != [llength $rects]} {
            error "eco: [llength $rects] raw RECT entries, $index RECT steps in [[$wire getNet] getName]"
        }
    }
    return $shapes
}

# Moves each output port's buffer that stands more than limit_um from its
# pin to beside it, inside the core, and returns how many it moved; the
# caller legalizes. The Liberty view has no wire between an output's last
# cell and its pin, so a long one there makes the view's clock-to-output arc
# early. Each move is reported with the given prefix.
proc pau_move_output_buffers {block limit_um prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set far_limit [expr {$limit_um * $dbu}]
    set moved_buffers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} continue
        set inst [[lindex $drivers 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        set pin  [$bterm getBBox]
        set cell [$inst getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distance [expr {abs($px - ([$cell xMin] + [$cell xMax]) / 2) + abs($py - ([$cell yMin] + [$cell yMax]) / 2)}]
        if {$distance <= $far_limit} continue
        set width  [expr {[$cell xMax] - [$cell xMin]}]
        set height [expr {[$cell yMax] - [$cell yMin]}]
        set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        puts [format "%s: output buffer %s of %s moved %.1f um to its pin" $prefix \
                  [$inst getName] [$bterm getName] [expr {double($distance) / $dbu}]]
        incr moved_buffers
    }
    puts "$prefix: $moved_buffers output buffers moved"
    return $moved_buffers
}
