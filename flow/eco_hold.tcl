# ============================================================================
# eco_hold.tcl : hold repair on the routed level, on sign-off's extraction
# ============================================================================
# Hold is repaired here on the parasitics that sign-off extracts from the
# routed database's DEF, so that no margin stands in for the difference
# between two extractions. The fast corner is loaded alone, as in sign-off,
# since the port budgets count from the register nearest the mean arrival at
# each corner. REPAIR_IN and REPAIR_OUT name the stage's databases and
# REPAIR_SPEF the folder of sign-off's parasitics of REPAIR_IN.
set fast [lindex $::env(REPAIR_CORNERS) end]
set corners $fast
source flow/load.tcl
source flow/signoff_spef.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
set stage $::env(REPAIR_OUT)
read_db $level_dir/$::env(REPAIR_IN).odb
set block [ord::get_db_block]

if {$::env(ECO_HOLD_REPAIR)} {
  # Sign-off's extraction is read before the constraints, so that the port
  # budgets count from the register that sign-off takes as nearest the mean
  # clock arrival at this corner; read before it, the SDC chose that register
  # on the layout tool's estimates.
  read_signoff_spef $::env(REPAIR_SPEF)/$fast.spef
  source flow/tree_timing.tcl
  unset_case_analysis [get_ports scan_en]
  report_hold_ends $reports/${stage}_hold_before.txt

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
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/${stage}_drc.rpt -verbose 1
  puts "eco_hold: [expr {[llength [$block getInsts]] - $before}] cells added"
  report_hold_ends $reports/${stage}_hold_after.txt
}

write_db $level_dir/$stage.odb
write_def $level_dir/$stage.def
