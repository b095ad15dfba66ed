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
