# ---------------------------------------------------------------------------
# outline.tcl  Core and die size from the trial netlist
# ---------------------------------------------------------------------------
# Runs in the flow's environment on ODB_FILE, the base floorplan database
# after the scan swap, and prints DIE_AREA and CORE_AREA for flow/config.mk.

source $::env(PAU_FLOW)/setup.tcl

set target      0.515
set margin      2.16
set east_strip  15.0

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Netlist areas
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set area [expr {($cell_area + $macro_area) / $target}]

# ---------------------------------------------------------------------------
# Width from the plan, height from the area, width trimmed to the target
# ---------------------------------------------------------------------------

lassign [pau::macro_size] macro_width macro_height
set plan_width [expr {$pau::west_strip + $pau::groups * (2 * $macro_width + $pau::channel) + $east_strip}]
set rows   [expr {round($area / $plan_width / $pau::row_height)}]
set height [expr {$rows * $pau::row_height}]
set sites  [expr {round($area / $height / $pau::site_width)}]
set width  [expr {$sites * $pau::site_width}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set band   [expr {$height - 2 * $macro_height}]
set first  [expr {floor($pau::west_strip / $pau::site_width + 1e-6) * $pau::site_width}]
set east   [expr {$width - $first - $pau::groups * (2 * $macro_width + $pau::channel)}]

puts [format "outline: cells %.1f um2 + SRAMs %.1f um2 = %.1f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "outline: core at %.1f %% = %.1f um2" [expr {100 * $target}] $area]
puts [format "outline: plan width %.3f um: west strip %.1f + 4 x (2 x %.2f + %.1f) + east strip %.1f" \
    $plan_width $pau::west_strip $macro_width $pau::channel $east_strip]
puts [format "outline: height %.3f um (%d rows), width %.3f um (%d sites), east strip %.3f um, band %.3f um" \
    $height $rows $width $sites $east $band]
puts [format "outline: utilization %.3f %%" $utilization]
puts [format "export DIE_AREA            = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "export CORE_AREA           = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
