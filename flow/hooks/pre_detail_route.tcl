# ---------------------------------------------------------------------------
# pre_detail_route.tcl  Supply connections ahead of detailed routing
# ---------------------------------------------------------------------------

# Repair at global route adds buffers without supply connections. The hook
# after global route connects them; this one repeats it, which changes nothing
# on a database that is already connected, so that detailed routing never
# starts from one with floating supply pins.
global_connect
