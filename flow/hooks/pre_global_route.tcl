# ---------------------------------------------------------------------------
# pre_global_route.tcl  Layer capacities for global routing
# ---------------------------------------------------------------------------

# With the platform's flat reduction of 0.25 on M2 to M7, global route of the
# frozen outline filled the crossbar's part of the band to about 73 % of its
# tracks while M5 and M7 were 16 % and 4 % used over the block, and detailed
# routing then left most of its markers on M2 to M4: end-of-line keep-out at
# cells' pins on M2, spacing and shorts on M3 and M4. Global route reserves
# more of M2 and M3 for pin access and short connections, so that through
# routes in the band go up to M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
