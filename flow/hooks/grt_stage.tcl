# ---------------------------------------------------------------------------
# grt_stage.tcl  Ahead of the global route stage and its repair
# ---------------------------------------------------------------------------
# The stage's PRE_GLOBAL_ROUTE_TCL. The layer capacities are their own file
# (pre_global_route.tcl), which the finish-stage ECO reads as well; what
# follows here belongs to this stage only. Each step answers a miss that
# sign-off found on the routed layouts (runs/closure.rst, sections 8 and 9).

source $::env(PAU_FLOW)/hooks/pre_global_route.tcl

foreach name {PAU_GRT_SLEW_MARGIN PAU_GRT_CAP_MARGIN PAU_GRT_CLOCK_SINK_UM PAU_GRT_MAX_FANOUT PAU_GRT_OUTPUT_BUFFER_UM} {
    if {![env_var_exists_and_non_empty $name]} {
        error "grt_stage: $name is not set"
    }
}

# ---------------------------------------------------------------------------
# Slew margin of this stage's repair
# ---------------------------------------------------------------------------

# Sign-off found 594 (base) and 343 (final) pins over the 320 ps slew limit
# on the routed layouts, on 98 and 16 nets: drivers whose slew read within
# the limit on global route's wires and whose routed wires, on the resistive
# lower layers, took their far loads over it. The repair of this stage alone
# counts a pin as over the limit from the given share under it, so that such
# nets are buffered before detailed routing. The stages before keep the
# platform's margins, so that their results stay as built.
set ::env(SLEW_MARGIN) $::env(PAU_GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN)  $::env(PAU_GRT_CAP_MARGIN)
puts "grt_stage: repair with slew margin $::env(SLEW_MARGIN) %, capacitance margin $::env(CAP_MARGIN) %"

# ---------------------------------------------------------------------------
# Clock sinks far from their driver
# ---------------------------------------------------------------------------

# On the routed base the core reset synchronizer's first stage sat 95 um
# from its leaf buffer and its clock pin had 76.2 ps of slew at TT, over the
# specification's 60 ps; on the routed final revision one bank select
# register had 83.1 ps. The routed clock wire's last stretch is resistive and
# the tree balanced its slew on placement estimates. A flip-flop whose clock
# driver is more than the given distance away gets a clock buffer of its own
# beside it before the wires are drawn. Clock gates are left alone: the four
# bank gates that sit 55 to 80 um from their drivers clock whole banks, and a
# buffer there would move every register of the bank against the rest; their
# clock pins were within the limit on both routed revisions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {$::env(PAU_GRT_CLOCK_SINK_UM) * $dbu}]
set far_sinks {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [$clock_pin getAvgXY] ok sx sy
    lassign [$driver getAvgXY] ok2 dx dy
    if {!$ok || !$ok2} {
        error "grt_stage: no pin location for [$inst getName]/CLK or its driver"
    }
    set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
    if {$distance <= $far_limit} continue
    lappend far_sinks [list $inst $sx $sy $distance [[$driver getInst] getName]]
}
foreach entry $far_sinks {
    lassign $entry inst sx sy distance driver_name
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
        -location [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]] \
        -buffer_name clock_sink_buffer
    puts [format "grt_stage: clock buffer beside %s, %.1f um from its driver %s" \
              [$inst getName] [expr {double($distance) / $dbu}] $driver_name]
}
puts "grt_stage: [llength $far_sinks] clock sink buffers inserted"

# ---------------------------------------------------------------------------
# Output buffers far from their pin
# ---------------------------------------------------------------------------

# The Liberty view has no wire between an output's last cell and its pin, so
# a long one there makes the view's clock-to-output arc early: out_valid[0]
# of both routed revisions, with its buffer 84 um from the pin, read 5.6 ps
# (base) and 5.2 ps (final) early at FF, against the view check's 5 ps. An
# output buffer more than the given distance from its pin is moved beside
# it before the wires are drawn, and legalization below finds its row. Zero
# leaves the buffers where placement put them.

# Moves each output port's buffer that stands more than limit_um from its
# pin to beside it, inside the core, and returns how many it moved; the
# caller legalizes. Each move is reported with the given prefix.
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

set moved_buffers 0
if {$::env(PAU_GRT_OUTPUT_BUFFER_UM) > 0} {
    set moved_buffers [pau_move_output_buffers $block $::env(PAU_GRT_OUTPUT_BUFFER_UM) grt_stage]
}
if {[llength $far_sinks] > 0 || $moved_buffers > 0} {
    detailed_placement
    check_placement -verbose
}

# ---------------------------------------------------------------------------
# Fanout limit of this stage's repair
# ---------------------------------------------------------------------------

# On the base revision's second route, three nets of 54 to 59 loads, each
# driven by a BUFx10 of placement's repair inside the crossbar's band, read
# 322 to 339 ps at their far loads on the extracted wires at SS against
# 148 to 170 ps on this stage's wires: more than twice, where the other nets
# over 250 ps read a median of 1.33 times (runs/closure.rst, section 16). No
# slew margin reaches them, so the stage's repair splits every net of more
# loads than the given limit. The limit stays in the SDC that the stage
# writes; the later stages draw wires and change threshold voltages only,
# and sign-off reads its own constraints. Zero sets no limit.
if {$::env(PAU_GRT_MAX_FANOUT) > 0} {
    set_max_fanout $::env(PAU_GRT_MAX_FANOUT) [current_design]
    puts "grt_stage: repair with a fanout limit of $::env(PAU_GRT_MAX_FANOUT)"
}

# ---------------------------------------------------------------------------
# Port budgets against sign-off's reference register
# ---------------------------------------------------------------------------

# The constraints time each port from the register whose clock arrives
# nearest the mean; the flow's SDC keeps the register chosen at clock tree
# synthesis, and sign-off chooses again on the routed tree, which on both
# routed revisions gave hold misses on input ports (-8.6 and -6.0 ps) that
# the flow never saw. The repair of this stage times the ports from the
# register that sign-off would choose on this stage's tree, placement
# estimates, and the post-route hook puts the flow's values back before the
# stage writes its SDC (eco_port_budgets.tcl).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PAU_FLOW)/eco_port_budgets.tcl
pau_port_budgets_adjust $::env(RESULTS_DIR)/4_cts.sdc
