# ============================================================================
# route.tcl : detailed route and antenna repair
# ============================================================================
set corners $::env(REPAIR_CORNERS)
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/recover.odb
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/route_drc.rpt -verbose 1

# ---------------------------------------------------------------- antennas
# The router cures what it finds; a second round of bridges and routing runs
# only where the check still reports a net.
if {[check_antennas -report_file $reports/route_antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/route_antenna.rpt
}

write_db $level_dir/route.odb
