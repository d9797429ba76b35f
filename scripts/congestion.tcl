# ---------------------------------------------------------------------------
# congestion.tcl  Global-route congestion by layer and tile
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make congestion) on ODB_FILE, and writes
# the layer table to CONGESTION_OUT.txt and the route segments and grid for
# congestion_map.py beside it.

foreach name {ODB_FILE CONGESTION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "congestion: $name is not set"
    }
}
if {![file exists $::env(ODB_FILE)]} {
    error "congestion: no database $::env(ODB_FILE)"
}
set out $::env(CONGESTION_OUT)
file mkdir [file dirname $out]
file delete $out.txt $out.segments $out.grid $out.png
read_db $::env(ODB_FILE)

# ---------------------------------------------------------------------------
# Global route with the flow's layers and adjustments
# ---------------------------------------------------------------------------

# The database is only read, so the route is made again in this session.
# Pin access is left out, because it takes minutes and does not change the
# demand of the tiles.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
# The flow's own layer capacities, set ahead of its global route. The
# stage's hook (hooks/grt_stage.tcl) reads this file and then inserts cells
# and moves port budgets, which this read-only session must not do, so only
# the layer file is read here.
if {![info exists ::env(PAU_FLOW)] || ![file exists $::env(PAU_FLOW)/hooks/pre_global_route.tcl]} {
    error "congestion: PAU_FLOW is not set or has no hooks/pre_global_route.tcl"
}
source $::env(PAU_FLOW)/hooks/pre_global_route.tcl
tee -variable route_log {global_route -allow_congestion -congestion_iterations 30 -verbose}

# ---------------------------------------------------------------------------
# Layer figures of the router
# ---------------------------------------------------------------------------

set layers {}
foreach line [split $route_log "\n"] {
    if {[regexp {^(M[0-9]+)\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)\s*$} \
            $line -> layer resource demand usage horizontal vertical overflow]} {
        dict set layers $layer [list $resource $demand $usage $overflow]
    }
}
foreach layer {M2 M3 M4 M5 M6 M7} {
    if {![dict exists $layers $layer]} {
        error "congestion: the router reported no figures for $layer:\n[string range $route_log end-1500 end]"
    }
}

# ---------------------------------------------------------------------------
# Route segments and grid for the tile map
# ---------------------------------------------------------------------------

# The router keeps no tile usage that can be read without the GUI, so its
# segments are written out and counted by congestion_map.py.
grt::write_segments $out.segments
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
set die   [$block getDieArea]
set file [open $out.grid w]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $file "gcell [lindex [$grid getGridX] 1] [lindex [$grid getGridY] 1]"
foreach layer {M2 M3 M4 M5 M6 M7} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    puts $file "layer $layer [$tech_layer getDirection] [$tech_layer getPitch]"
}
# Macro outlines, drawn on the map
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file

# ---------------------------------------------------------------------------
# Layer table
# ---------------------------------------------------------------------------

set file [open $out.txt w]
puts $file "Global-route congestion of [file tail $::env(ODB_FILE)]"
puts $file ""
puts $file [format "%-6s %10s %10s %8s %9s" Layer Resource Usage "Usage %" Overflow]
foreach layer {M2 M3 M4 M5 M6 M7} {
    lassign [dict get $layers $layer] resource demand usage overflow
    puts $file [format "%-6s %10d %10d %8.2f %9d" $layer $resource $demand $usage $overflow]
}
close $file
