# ---------------------------------------------------------------------------
# start_utilization.tcl  Utilization of the scan-inserted netlist at floorplan
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make check-utilization) on ODB_FILE, the
# floorplan database after the scan swap and before taps.

set target_base  51.5
set tolerance    0.1
set limit_final  56.0

if {![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)]} {
    error "start_utilization: no database ODB_FILE"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
set scan_flops 0
set plain      0
set physical   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        incr physical
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match SDFH* [$master getName]]} { incr scan_flops }
        if {[string match DFF* [$master getName]]}  { incr plain }
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $macros != 16 || $cells == 0} {
    error "start_utilization: unreadable database ($cells cells, $macros macros, core $core_area um2)"
}
if {$physical > 0} {
    error "start_utilization: $physical taps or fillers in the database, give the floorplan before taps"
}
if {$scan_flops == 0 || $plain > 0} {
    error "start_utilization: the netlist is not scan-inserted ($scan_flops scan, $plain plain flip-flops)"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "start_utilization: %-10s %d cells, %d scan flip-flops" $::env(FLOW_VARIANT) $cells $scan_flops]
puts [format "start_utilization: cells     %10.1f um2" $cell_area]
puts [format "start_utilization: macros    %10.1f um2" $macro_area]
puts [format "start_utilization: core      %10.1f um2 (%.3f x %.3f um)" $core_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "start_utilization: result    %10.2f %%" $utilization]

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

switch -- $::env(FLOW_VARIANT) {
    base {
        if {abs($utilization - $target_base) > $tolerance} {
            error [format "start_utilization: base %.2f %% is not %.1f +- %.1f %%" $utilization $target_base $tolerance]
        }
    }
    final {
        if {$utilization > $limit_final} {
            error [format "start_utilization: final %.2f %% is above %.1f %%" $utilization $limit_final]
        }
    }
    default {
        error "start_utilization: unknown revision $::env(FLOW_VARIANT)"
    }
}
puts "start_utilization: PASS"
