# ============================================================================
# eco_hold.tcl : hold repair on the routed, balanced top
# ============================================================================
# Hold is repaired here on extracted wires and the balanced clock, so that
# the global-route repair needs no guard for the estimate's errors. The fast
# corner is loaded alone, as in sign-off, since the port budgets count from
# the register nearest the mean arrival at each corner.
set corners [lindex $::env(REPAIR_CORNERS) end]
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/clock_trim.odb
set block [ord::get_db_block]

if {$::env(ECO_HOLD_REPAIR)} {
  source flow/tree_timing.tcl
  unset_case_analysis [get_ports scan_en]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $level_dir/clock_trim.spef
  read_spef $level_dir/clock_trim.spef

  # ---------------------------------------------------------------- repair
  # Cells in place stay where they are; only the new hold cells are placed.
  set existing [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set inst
  }]
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  foreach inst $existing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $existing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/hold_drc.rpt -verbose 1
  puts "eco_hold: [expr {[llength [$block getInsts]] - $before}] cells added"
}

write_db $level_dir/clock.odb
