# ---------------------------------------------------------------------------
# post_floorplan.tcl  Scan flip-flop swap after floorplan
# ---------------------------------------------------------------------------

source $::env(PAU_FLOW)/setup.tcl
source $::env(PAU_FLOW)/scan.tcl

pau::scan::swap
