# ============================================================================
# trunk_routes_top.tcl : trunk layers and input hold guard at global route
# ============================================================================

# The trunk runs on M6 and M7 with its double-width rule from the tree stage.
set_net_routing -layers M6-M7 [get_nets clock_trunk*]

# ---------------------------------------------------------------- input hold guard
# Extraction reads the inputs' hold at FF up to 17 ps worse than the global
# routes do, so the repair on them takes every input INPUT_HOLD_GUARD earlier
# than the constraints allow. Later stages read the constraints unchanged.
set guard [expr {-$::env(INPUT_HOLD_GUARD)}]
set clk_inputs [get_ports {adc*_data[*] adc*_valid run_en nco_sync rst_n scan_in[*]}]
set axi_inputs [get_ports -filter "direction == input" {axi_aresetn s_axi_*}]
set_input_delay {*}[at_mean_arrival clk] -min $guard $clk_inputs
set_input_delay {*}[at_mean_arrival axi_aclk] -min $guard $axi_inputs

# ---------------------------------------------------------------- crossing hold guard
# The axi_aclk tree is mostly pad buffers, whose delay shrinks at FF, while
# the clk registers hang from the wide trunk, which sign-off's extraction
# reads about 10 ps slower than the global routes do. Hold from axi_aclk
# into clk is therefore repaired CROSSING_HOLD_GUARD beyond the constraint's
# uncertainty. Later stages read the constraints unchanged.
# The constraints give these paths 8 ps plus the 20-ps port skew.
set crossing_hold [expr {8 + 20 + $::env(CROSSING_HOLD_GUARD)}]
set_clock_uncertainty -from [get_clocks axi_aclk] -to [get_clocks clk] -hold $crossing_hold
