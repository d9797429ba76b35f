# ---------------------------------------------------------------------------
# eco_slew.tcl  Slew buffers on the routed database, then routing again
# ---------------------------------------------------------------------------
# Sourced by hooks/pre_final_report.tcl (PAU_ECO=vt, PAU_ECO_SLEW=1) ahead of
# the threshold-voltage ECO, once the extracted parasitics are read for both
# corners. Uses that hook's eco_dir and pau_eco_slew_violators.
#
# Why: the base revision's second route (grt-2bc17f7 stage) left 42 input
# pins over the 320 ps slew limit at the slow corner, at the far ends of four
# nets that a buffer of placement's repair drives: net5084, net5041 and
# net4973 with 54 to 59 loads each, and net6457 over about 134 um. The
# driver's own output is within its limit; the routed wire's resistance
# takes the far loads over. A faster twin of the driver, which is all the
# threshold-voltage ECO can give, does not shorten the wire, so those loads
# need a buffer near them.
#
# What: on each net with an input pin over the limit, the loads over
# PAU_SLEW_LOAD_SHARE of the limit are split by halving their box along its
# longer side until each group has at most PAU_SLEW_GROUP loads, and each
# group gets a BUFx4f at its centre. Only the new buffers are legalized
# (every other cell is locked). Then, by PAU_SLEW_ROUTE:
#   changed  the changed nets lose their wires, global route adds guides for
#            them alone (-start_incremental, -end_incremental) and detailed
#            routing runs. In this OpenROAD build the router does not keep
#            the other wires: on the base revision its track assignment took
#            as many wires as the first route and its first pass ran about
#            as long, and it stopped twice at its third pass on pins of
#            untouched nets without an access point (DRT-1231), so this mode
#            did not finish (runs/closure.rst, section 13);
#   all      every signal wire goes, and global route and detailed routing
#            draw the whole design as the flow's stages do. On the base
#            revision the new wires put 54 other pins over the limit;
#   held     (default) the changed nets, and the nets with an M1
#            shape over a new cell, lose their wires and are routed in a
#            scratch session from DEF in which every other net is held as
#            special wiring of its own shapes (eco_held_route.tcl); their
#            new wires are replayed onto this database. Every other wire
#            stays as routed. Held nets that the router ends in violation
#            with are routed again as well, in a new session (PAU_SLEW_ATTEMPTS).
# The layout is then extracted again for the threshold-voltage ECO, which
# repairs setup and hold on the new wires.
#
# On a layout with no pin over the limit nothing changes, so a revision
# whose route leaves none is finished exactly as before this step existed.

foreach name {PAU_SLEW_LIMIT PAU_SLEW_LOAD_SHARE PAU_SLEW_GROUP PAU_SLEW_ROUTE PAU_SLEW_DRT_ARGS PAU_SLEW_RELEASE_HALO PAU_SLEW_ATTEMPTS PAU_FILL_CELLS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "eco_slew: $name is not set"
    }
}
set slew_limit [expr {double($::env(PAU_SLEW_LIMIT))}]
set slew_share [expr {double($::env(PAU_SLEW_LOAD_SHARE))}]
set slew_group [expr {int($::env(PAU_SLEW_GROUP))}]
set route_mode $::env(PAU_SLEW_ROUTE)
if {$route_mode ni {changed all held}} {
    error "eco_slew: PAU_SLEW_ROUTE is $route_mode, not changed, all or held"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets with an input pin over the limit, signal nets of one driver only.
set nets_over {}
foreach pin_name [pau_eco_slew_violators $eco_dir/slew_wire.rpt] {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1 || [sta::is_clock [lindex $drivers 0]]} {
        puts "eco_slew: [get_full_name $net] left alone (clock or not one driver)"
        continue
    }
    if {[get_full_name $net] ni $nets_over} {
        lappend nets_over [get_full_name $net]
    }
}
if {[llength $nets_over] == 0} {
    puts "eco_slew: no input pin over the slew limit on the extracted wires, nothing changed"
    return
}

# {x y pin} of a pin's cell centre in um.
proc pau_slew_point {pin dbu} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] $pin]
}

# Halves a list of points along the longer side of their box until each
# part has at most size points.
proc pau_slew_split {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [pau_slew_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [pau_slew_split [lrange $sorted $half end] $size]]
}

source $::env(PAU_FLOW)/eco_route.tcl
set cells_before [pau_eco_cells $block]

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PAU_FLOW)/hooks/pre_global_route.tcl
if {$route_mode eq "changed"} {
    global_route -start_incremental
}

set changed_nets {}
set buffers 0
foreach net_name $nets_over {
    set net [get_nets $net_name]
    set points {}
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_share * $slew_limit} {
            lappend points [pau_slew_point $pin $dbu]
        }
    }
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    set groups [pau_slew_split $points $slew_group]
    puts [format "eco_slew: %s: %d loads, worst %.1f ps, %d loads over %.0f %% of the limit in %d groups" \
              $net_name $loads $worst [llength $points] [expr {100 * $slew_share}] [llength $groups]]
    lappend changed_nets $net_name
    foreach group $groups {
        set pins {}
        set sx 0.0
        set sy 0.0
        foreach point $group {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
            lappend pins [lindex $point 2]
        }
        set count [llength $group]
        set x [expr {$sx / $count}]
        set y [expr {$sy / $count}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
            -location [list $x $y] -buffer_name slew_buffer
        incr buffers
    }
}

# Only the new buffers move: every cell that was there keeps its place.
pau_eco_legalize_new $block $cells_before

# Changed nets: the split nets and every net on a new buffer.
set new_cells 0
dict for {name cell} [pau_eco_cells $block] {
    if {[dict exists $cells_before $name]} {
        if {[dict get $cells_before $name] ne $cell} {
            error "eco_slew: $name moved or changed although it was locked"
        }
        continue
    }
    incr new_cells
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend changed_nets [$net getName]
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
puts "eco_slew: $buffers buffers ($new_cells new cells) on [llength $nets_over] nets, [llength $changed_nets] nets changed"
if {$route_mode eq "held"} {
    # Nets with a shape on M1, or a via from it, over a new cell are routed
    # again as well: the cell took the place of fillers, whose sites such
    # wires may cross. (With M2 shapes and 1.5 M2 pitches round the cell as
    # well, 61 nets were added for 9 buffers on the base revision, and the
    # router ended with 92 violations; an M2 wire does not meet the cell,
    # and one that blocks its pins is released below.)
    set margin 0
    set new_boxes {}
    dict for {name cell} [pau_eco_cells $block] {
        if {[dict exists $cells_before $name]} continue
        set box [[$block findInst $name] getBBox]
        lappend new_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set crossing 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $changed_nets} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [pau_eco_wire_shapes $wire] {
            if {[lindex $shape 0] eq "segment"} {
                set layer [lindex $shape 1]
                lassign [lrange $shape 2 5] sx1 sy1 sx2 sy2
            } else {
                set layer [[lindex $shape 1] getBottomLayer]
                lassign [lindex $shape 4] sx1 sy1 sx2 sy2
            }
            if {[$layer getName] ne "M1"} continue
            set hit 0
            foreach box $new_boxes {
                lassign $box x1 y1 x2 y2
                if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                lappend changed_nets [$net getName]
                incr crossing
                break
            }
        }
    }
    puts "eco_slew: $crossing more nets with M1 shapes over a new cell, routed again too"
    # The changed nets are routed in a scratch session among the others,
    # held as special wiring (eco_held_route.tcl), and their wires replayed
    # here. Where the router ends with violations against held nets, those
    # nets are routed again as well, in a new session; PAU_SLEW_ATTEMPTS
    # sessions at most.
    set drc_report $::env(REPORTS_DIR)/6_eco_slew_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        foreach name $changed_nets {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        write_def $eco_dir/slew_held.def
        set handle [open $eco_dir/slew_held.nets w]
        puts $handle [join $changed_nets \n]
        close $handle
        file delete $eco_dir/slew_held.wires $drc_report
        set failed [catch {
            exec env ECO_DEF=$eco_dir/slew_held.def ECO_NETS=$eco_dir/slew_held.nets \
                ECO_WIRES=$eco_dir/slew_held.wires ECO_DRC=$drc_report \
                ECO_DRT_ARGS=$::env(PAU_SLEW_DRT_ARGS) \
                [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                $::env(PAU_FLOW)/eco_held_route.tcl > $eco_dir/slew_held_route_$attempt.log 2>@1
        } message]
        if {!$failed} break
        if {![file exists $drc_report]} {
            error "eco_slew: routing among held nets failed, attempt $attempt, with no violation report: $message"
        }
        file copy -force $drc_report [file rootname $drc_report]_$attempt.rpt
        if {$attempt >= $::env(PAU_SLEW_ATTEMPTS)} {
            error "eco_slew: routing among held nets failed, attempt $attempt: $message"
        }
        set handle [open $drc_report r]
        set report [read $handle]
        close $handle
        # Released: the held nets that a violation names, and every held
        # signal net with a shape on the violation's layer (or a via to it)
        # within PAU_SLEW_RELEASE_HALO of it. Clock nets stay held. On the
        # base revision, releasing only the named nets left 17, 14, 9, 6 and
        # 5 violations in five sessions of 25 router passes, each time at
        # other places nearby; a halo of 1 um on every layer released 617
        # nets, clock nets among them, and one of 0.3 um on the violation's
        # layer 109 signal nets, whose session was still at 125 violations
        # after 17 passes. The halo is therefore 0: the nets whose shapes
        # touch the violation.
        set halo [expr {round($::env(PAU_SLEW_RELEASE_HALO) * $dbu)}]
        set spots {}
        foreach {line x1 y1 x2 y2 layer} [regexp -all -inline -line \
                {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
            if {[regexp {^V([0-9])$} $layer -> cut]} {
                set layers [list M$cut M[expr {$cut + 1}]]
            } else {
                set layers [list $layer]
            }
            lappend spots [list $layers [expr {round($x1 * $dbu) - $halo}] [expr {round($y1 * $dbu) - $halo}] \
                                [expr {round($x2 * $dbu) + $halo}] [expr {round($y2 * $dbu) + $halo}]]
        }
        if {[llength $spots] != [regexp -all -line {^violation type:} $report]} {
            error "eco_slew: [llength $spots] boxes for [regexp -all -line {^violation type:} $report] violations in $drc_report"
        }
        set more {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            set name [$net getName]
            if {$name in $changed_nets} continue
            foreach shape [pau_eco_wire_shapes [$net getWire]] {
                if {[lindex $shape 0] eq "segment"} {
                    set shape_layers [list [[lindex $shape 1] getName]]
                    lassign [lrange $shape 2 5] sx1 sy1 sx2 sy2
                } else {
                    set via [lindex $shape 1]
                    set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    lassign [lindex $shape 4] sx1 sy1 sx2 sy2
                }
                set hit 0
                foreach spot $spots {
                    lassign $spot layers x1 y1 x2 y2
                    if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
                        foreach shape_layer $shape_layers {
                            if {$shape_layer in $layers} {
                                set hit 1
                            }
                        }
                        if {$hit} break
                    }
                }
                if {$hit} {
                    lappend more $name
                    break
                }
            }
        }
        foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
            # Net names keep the database's escapes (entry_row\[6\]), so
            # the sources are split on blanks, not read as a Tcl list.
            foreach source [regexp -all -inline {\S+} $names] {
                if {![regexp {^net:(.+)$} $source -> name]} continue
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "eco_slew: violation report names unknown net $name"
                }
                if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || $name in $changed_nets || $name in $more} continue
                lappend more $name
            }
        }
        if {[llength $more] == 0} {
            error "eco_slew: routing among held nets failed with no held net to release, attempt $attempt: $message"
        }
        puts "eco_slew: attempt $attempt left [llength $spots] violations, [llength $more] held signal nets at them routed again too: [join $more { }]"
        lappend changed_nets {*}$more
    }
    set handle [open $eco_dir/slew_held.wires r]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set replayed 0
    set net ""
    foreach line $lines {
        switch -- [lindex $line 0] {
            VIADEF { pau_eco_via_define $block $line }
            NET {
                set net [$block findNet [lindex $line 1]]
                if {$net eq "NULL" || [lindex $line 1] ni $changed_nets} {
                    error "eco_slew: routed wire of [lindex $line 1], which is not a changed net"
                }
                set steps {}
            }
            END {
                pau_eco_wire_replay $block $net $steps
                incr replayed
                set net ""
            }
            default {
                if {$net eq ""} {
                    error "eco_slew: wire step outside a net: $line"
                }
                lappend steps $line
            }
        }
    }
    if {$replayed != [llength $changed_nets]} {
        error "eco_slew: $replayed wires replayed for [llength $changed_nets] changed nets"
    }
    puts "eco_slew: $replayed wires routed among the held ones and replayed"
} elseif {$route_mode eq "changed"} {
    # Only the changed nets lose their wires and get new guides.
    foreach name $changed_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slew.rpt
} else {
    # Every signal wire goes, and global route and detailed routing draw the
    # whole design as the flow's own stages do, with the flow's arguments
    # (ENABLE_RESISTANCE_AWARE is 1 in config.mk). With the other wires
    # kept, the router stopped twice at its third pass on pins of untouched
    # nets without an access point (DRT-1231; runs/closure.rst, section 13).
    puts "eco_slew: [pau_eco_destroy_wires $block] wires removed"
    global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -resistance_aware \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slew.rpt
}

if {$route_mode ne "held"} {
    pau_eco_detailed_route $block $::env(REPORTS_DIR)/6_eco_slew_drc.rpt
    if {[detailed_route_num_drvs] > 0} {
        error "eco_slew: detailed routing left [detailed_route_num_drvs] violations"
    }
}
filler_placement $::env(PAU_FILL_CELLS)
global_connect
check_placement -verbose

# The layout extracted again, in a session of its own as before.
orfs_write_db $eco_dir/slew_routed.odb
exec env ECO_ODB=$eco_dir/slew_routed.odb ECO_SPEF=$eco_dir/slew_routed.spef \
    [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PAU_FLOW)/eco_extract.tcl > $eco_dir/slew_extract.log 2>@1
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/slew_routed.spef
}
set left [llength [pau_eco_slew_violators $eco_dir/slew_after.rpt]]
puts "eco_slew: after routing, $left pins over the slew limit on the extracted wires"
