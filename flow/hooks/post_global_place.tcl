# ---------------------------------------------------------------------------
# post_global_place.tcl  Chain stitching by location
# ---------------------------------------------------------------------------

source $::env(PAU_FLOW)/setup.tcl
source $::env(PAU_FLOW)/scan.tcl

pau::scan::stitch
estimate_parasitics -placement

# Buffers from timing-driven placement come without supply connections.
global_connect
