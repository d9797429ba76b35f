# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan plan
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make check-floorplan) on ODB_FILE, a
# database from global placement on, and on the floorplan database of the
# same run.

source $::env(PAU_FLOW)/setup.tcl

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "check_floorplan: FAIL $message"
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "check_floorplan: flow setting $name is not set"
    }
    return $::env($name)
}

set placed_odb    [setting ODB_FILE]
set floorplan_odb [file join [file dirname $placed_odb] 2_1_floorplan.odb]
foreach file [list $placed_odb $floorplan_odb] {
    if {![file exists $file]} {
        error "check_floorplan: missing $file"
    }
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set expected_settings {
    MIN_ROUTING_LAYER   M2
    MAX_ROUTING_LAYER   M7
    PLATFORM            asap7
    CORNER              WC
}
dict for {name value} $expected_settings {
    if {[setting $name] ne $value} {
        fail "setting $name is [setting $name], expected $value"
    }
}
if {"DFFHQx4*" ni [setting DONT_USE_CELLS]} {
    fail "setting DONT_USE_CELLS lacks DFFHQx4*, which has no scan twin"
}
if {[lindex [setting ASAP7_USE_VT] 0] ne "LVT"} {
    fail "setting ASAP7_USE_VT starts with [lindex [setting ASAP7_USE_VT] 0], expected LVT"
}
if {[setting CORNERS] ne "slow fast"} {
    fail "setting CORNERS is [setting CORNERS], expected slow fast"
}
foreach {name file} {
    POST_FLOORPLAN_TCL    hooks/post_floorplan.tcl
    POST_GLOBAL_PLACE_TCL hooks/post_global_place.tcl
    IO_CONSTRAINTS        pins.tcl
    MACRO_PLACEMENT_TCL   floorplan.tcl
    TAPCELL_TCL           tapcell.tcl
    PDN_TCL               pdn.tcl
} {
    if {[file normalize [setting $name]] ne [file normalize [file join [setting PAU_FLOW] $file]]} {
        fail "setting $name is [setting $name], expected the flow's $file"
    }
}

# ---------------------------------------------------------------------------
# Starting utilization, from the floorplan database
# ---------------------------------------------------------------------------

proc netlist_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [list $cells $macros [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
lassign [netlist_areas [[$floorplan_db getChip] getBlock]] cells macros core_area
set start [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "check_floorplan: starting utilization %.2f %%" $start]
switch -- [setting FLOW_VARIANT] {
    base    { if {abs($start - 51.5) > 0.1} { fail [format "starting utilization %.2f %%, target 51.5 %%" $start] } }
    final   { if {$start > 56.0} { fail [format "starting utilization %.2f %%, limit 56 %%" $start] } }
    default { fail "unknown revision [setting FLOW_VARIANT]" }
}
odb::dbDatabase_destroy $floorplan_db

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------

read_db $placed_odb
set block [pau::block]
lassign [netlist_areas $block] cells macros core_area
puts [format "check_floorplan: placed utilization %.2f %% (cells %.1f um2, SRAMs %.1f um2)" \
    [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros]

# Outline
lassign [pau::die] die_lx die_ly die_ux die_uy
lassign [pau::core] core_lx core_ly core_ux core_uy
foreach {name actual} [list DIE_AREA [list $die_lx $die_ly $die_ux $die_uy] CORE_AREA [list $core_lx $core_ly $core_ux $core_uy]] {
    foreach have $actual want [setting $name] {
        if {abs($have - $want) > 0.0005} {
            fail "$name is {$actual}, the setting is {[setting $name]}"
            break
        }
    }
}
if {$core_ux - $core_lx <= $core_uy - $core_ly} {
    fail "outline is not wider east to west than north to south"
}

# ---------------------------------------------------------------------------
# SRAMs: slot, orientation, edges
# ---------------------------------------------------------------------------

lassign [pau::macro_size] macro_width macro_height
if {[catch {pau::bank_macros} macros_by_bank]} {
    fail "SRAMs: $macros_by_bank"
    set macros_by_bank {}
}
dict for {bank inst} $macros_by_bank {
    lassign [pau::bank_slot $bank] row group side
    lassign [pau::slot_origin $row $group $side] x y orient
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        fail "bank $bank SRAM is [$inst getOrient], expected $orient"
    }
    if {abs([pau::um [$box xMin]] - $x) > 0.0005 || abs([pau::um [$box yMin]] - $y) > 0.0005} {
        fail [format "bank %d SRAM at (%.3f %.3f), expected (%.3f %.3f)" $bank [pau::um [$box xMin]] [pau::um [$box yMin]] $x $y]
    }
    if {$row eq "south" && abs([pau::um [$box yMin]] - $core_ly) > 0.0005} {
        fail "bank $bank SRAM is not flush with the south core edge"
    }
    if {$row eq "north" && $core_uy - [pau::um [$box yMax]] >= $pau::m4_pitch} {
        fail "bank $bank SRAM is not flush with the north core edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        fail "bank $bank SRAM is [$inst getPlacementStatus]"
    }
}

# The SRAM pins face the channel: west SRAMs mirrored, east SRAMs in R0
dict for {bank inst} $macros_by_bank {
    lassign [pau::bank_slot $bank] row group side
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        lappend pin_x [pau::um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    }
    lassign [pau::channel_box $row $group] channel_lx channel_ly channel_ux
    set facing [expr {$side eq "west" ? $channel_lx : $channel_ux}]
    foreach x $pin_x {
        if {abs($x - $facing) > 0.1} {
            fail "bank $bank SRAM pins do not face its channel"
            break
        }
    }
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# No standard cell in the halo of an SRAM: the pin side of each SRAM and the
# band side of each row
set halo_boxes {}
dict for {bank inst} $macros_by_bank {
    lassign [pau::bank_slot $bank] row group side
    set box [$inst getBBox]
    set lx [pau::um [$box xMin]]
    set ly [pau::um [$box yMin]]
    set ux [pau::um [$box xMax]]
    set uy [pau::um [$box yMax]]
    if {$side eq "west"} { set ux [expr {$ux + $pau::halo_pins}] } else { set lx [expr {$lx - $pau::halo_pins}] }
    if {$row eq "south"} { set uy [expr {$uy + $pau::halo_band}] } else { set ly [expr {$ly - $pau::halo_band}] }
    lappend halo_boxes [list $bank [pau::dbu $lx] [pau::dbu $ly] [pau::dbu $ux] [pau::dbu $uy]]
}
proc in_keep_out {box halo} {
    lassign $halo bank lx ly ux uy
    return [expr {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]}]
}

# Rows never enter a keep-out, so no legal cell can.
set entering 0
foreach row [$block getRows] {
    foreach halo $halo_boxes {
        if {[in_keep_out [$row getBBox] $halo] && [incr entering] <= 5} {
            fail "row [$row getName] enters the keep-out of bank [lindex $halo 0]"
        }
    }
}
if {$entering > 5} {
    fail "$entering rows enter SRAM keep-outs"
}

# Cells are judged once they are legal. Global placement still overlaps the
# keep-outs by design, and legalization moves those cells onto rows.
if {[catch {check_placement} message]} {
    puts "check_floorplan: note: placement not legal yet ($message), so rows are judged and cells in keep-outs are not"
} else {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach halo $halo_boxes {
            if {[in_keep_out [$inst getBBox] $halo] && [incr intruders] <= 5} {
                fail "[$inst getName] lies in the keep-out of bank [lindex $halo 0]"
            }
        }
    }
    if {$intruders > 5} {
        fail "$intruders cells lie in SRAM keep-outs"
    }
}

# ---------------------------------------------------------------------------
# Pins: sides, groups and order
# ---------------------------------------------------------------------------

proc pin_centre {name} {
    set bterm [[pau::block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
        return {}
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "port $name has [llength $pins] pins"
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    return [list [pau::um [expr {([$box xMin] + [$box xMax]) / 2}]] [pau::um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
}

# Lanes on one edge, each contiguous, lane 0 at the north end
proc check_lanes {edge count lane_proc edge_x} {
    set previous_low ""
    for {set lane 0} {$lane < $count} {incr lane} {
        set ys {}
        foreach name [$lane_proc $lane] {
            set centre [pin_centre $name]
            if {$centre eq ""} continue
            lassign $centre x y layer
            if {abs($x - $edge_x) > 0.2 || $layer ne "M4"} {
                fail "$name is not on the $edge edge on M4 ($x $y $layer)"
            }
            lappend ys $y
        }
        if {![llength $ys]} continue
        set high [tcl::mathfunc::max {*}$ys]
        set low  [tcl::mathfunc::min {*}$ys]
        if {$previous_low ne "" && $high >= $previous_low} {
            fail "$edge lane $lane is not south of lane [expr {$lane - 1}]"
        }
        set previous_low $low
    }
}
check_lanes west 8 pau::ingress_lane $die_lx
check_lanes east 4 pau::egress_lane  $die_ux

proc check_south {names lx ux what} {
    lassign [pau::die] die_lx die_ly
    foreach name $names {
        if {$name eq ""} continue
        set centre [pin_centre $name]
        if {$centre eq ""} continue
        lassign $centre x y layer
        if {abs($y - $die_ly) > 0.2 || $x < $lx || $x > $ux || $layer ne "M5"} {
            fail [format "%s at (%.3f %.3f) on %s is not in the %s" $name $x $y $layer $what]
        }
    }
}
lassign [pau::channel_box south 1] mouth_lx mouth_ly mouth_ux
check_south [pau::south_mouth_pins] $mouth_lx $mouth_ux "second south channel mouth"
lassign [pau::west_strip_span] strip_lx strip_ux
check_south [pau::scan_west_pins] $strip_lx $strip_ux "south end of the west strip"
lassign [pau::east_strip_span] strip_lx strip_ux
check_south [pau::scan_east_pins] $strip_lx $strip_ux "south end of the east strip"

# Every signal port is in one of the groups
set planned {}
for {set lane 0} {$lane < 8} {incr lane} { lappend planned {*}[pau::ingress_lane $lane] }
for {set lane 0} {$lane < 4} {incr lane} { lappend planned {*}[pau::egress_lane $lane] }
lappend planned {*}[pau::south_mouth_pins] {*}[pau::scan_west_pins] {*}[pau::scan_east_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $planned} {
        fail "port [$bterm getName] is in no pin group"
    }
}

# ---------------------------------------------------------------------------
# Routing layers of the pins
# ---------------------------------------------------------------------------

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ni {M8 M9}} {
                    fail "supply pin [$bterm getName] on $layer, expected M8 or M9"
                }
            } elseif {$layer ni $signal_layers} {
                fail "signal pin [$bterm getName] on $layer"
            }
        }
    }
}
# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Follow a net to the scan input it feeds, through buffers and inverters
# that repair may have put on it.
proc next_in_chain {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[next_in_chain [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
            if {$net eq ""} break
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set visited 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain has no scan_in"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set clocks {}
    while 1 {
        set next [next_in_chain $net 0]
        if {[llength $next] != 1} {
            fail "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on $item"
            }
            break
        }
        incr length
        dict set clocks [clock_port $item] 1
        set last $item
        set net [[$item findITerm QN] getNet]
        if {$length > $scan_flops} {
            fail "chain $chain loops"
            break
        }
    }
    incr visited $length
    lappend lengths $length
    set expected_clock [expr {$chain == 15 ? "pclk" : "clk"}]
    if {[dict keys $clocks] ne [list $expected_clock]} {
        fail "chain $chain is clocked by [dict keys $clocks], expected $expected_clock"
    }

    # The last flip-flop must not be a synchronizer's first stage.
    if {$last ne ""} {
        set loads {}
        foreach iterm [[[$last findITerm QN] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[string match *stage_first* [$last getName]]} {
            fail "chain $chain ends on the synchronizer stage [$last getName]"
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            fail "chain $chain ends on [$last getName], whose only load is a flip-flop"
        }
    }
}
puts "check_floorplan: chains $lengths, $visited of $scan_flops scan flip-flops"
if {$visited != $scan_flops} {
    fail "chains hold $visited of $scan_flops scan flip-flops"
}
set clk_lengths [lrange $lengths 0 14]
if {[llength $clk_lengths] == 15 && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 0.05 * [tcl::mathfunc::max {*}$clk_lengths]} {
    fail "chains on clk differ by more than 5 % in length: $clk_lengths"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: PASS"
