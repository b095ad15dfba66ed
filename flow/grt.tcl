# ============================================================================
# grt.tcl : global route and timing repair on its wires
# ============================================================================
set corners $::env(REPAIR_CORNERS)
source flow/load.tcl
source flow/reports.tcl
source flow/repair_ends.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/cts.odb
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- layers
# Signals stay below the supply straps' layer; the tree's trunks keep to
# the upper two of those layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Nets with layers of their own, such as a clock trunk, are named by the
# level's script.
if {[info exists ::env(GRT_NETS_SCRIPT)] && $::env(GRT_NETS_SCRIPT) ne ""} {
  source $::env(GRT_NETS_SCRIPT)
}

# ---------------------------------------------------------------- global route
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# ---------------------------------------------------------------- repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_failing_ends $::env(SETUP_MARGIN)
if {"grt" in $::env(HOLD_REPAIR_STAGES)} {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt
check_placement -verbose
source flow/vt_cap.tcl

estimate_parasitics -global_routing
stage_reports grt

# ---------------------------------------------------------------- gate to detailed routing
# Overflow already stops global_route; a setup miss beyond the limit stops
# here, since detailed routing gains back only a little.
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$::env(GRT_SLACK_LIMIT)} {
  error "global route misses setup by [format %.1f [expr {-$setup_slack}]] ps, beyond GRT_SLACK_LIMIT"
}

write_db $level_dir/grt.odb
