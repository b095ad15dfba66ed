# ============================================================================
# eco_setup.tcl : setup repair on the routed level, on sign-off's extraction
# ============================================================================
# The ends under ECO_SETUP_MARGIN at the slow corner, as sign-off's
# extraction of the input database times them, are repaired cell by cell.
# Buffers stay, so that the hold cells that eco_find.tcl lists for removal
# are still there; cells that keep their master stay where they stand. The
# slow corner is loaded alone, as in sign-off.
set slow [lindex $::env(REPAIR_CORNERS) 0]
set corners $slow
source flow/load.tcl
source flow/signoff_spef.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
set stage $::env(REPAIR_OUT)
read_db $level_dir/$::env(REPAIR_IN).odb
set block [ord::get_db_block]
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]
read_signoff_spef $::env(REPAIR_SPEF)/$slow.spef

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [llength [$block getInsts]]
set setup_before [sta::worst_slack -max]

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal \
  {*}$::env(SETUP_REPAIR_OPTIONS)

# ---------------------------------------------------------------- place and route the changes
set kept {}
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
    }
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/${stage}_setup_drc.rpt -verbose 1
puts [format "eco_setup: %d cells changed or added (%d new), setup %.1f -> %.1f ps" $changed \
  [expr {[llength [$block getInsts]] - $before}] $setup_before [sta::worst_slack -max]]

write_db $level_dir/${stage}_setup.odb
