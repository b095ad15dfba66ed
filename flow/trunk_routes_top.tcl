# ============================================================================
# trunk_routes_top.tcl : layers of the top's clock trunk
# ============================================================================

# The trunk runs on M6 and M7 with its double-width rule from the tree stage.
set_net_routing -layers M6-M7 [get_nets clock_trunk*]
