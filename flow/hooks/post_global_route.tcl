# ---------------------------------------------------------------------------
# post_global_route.tcl  Supply connections of repair buffers, port budgets
# ---------------------------------------------------------------------------

global_connect

# The stage's repair timed the ports from sign-off's reference register
# (grt_stage.tcl); its SDC keeps the flow's values.
pau_port_budgets_restore
