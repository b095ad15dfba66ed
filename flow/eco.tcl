# ============================================================================
# eco.tcl : last setup repair on the routed database
# ============================================================================
set corners $::env(REPAIR_CORNERS)
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/route.odb
set block [ord::get_db_block]
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- cells to take out
# The list comes from the extracted timing of eco_slow.tcl and eco_fast.tcl,
# sessions of their own, since extraction drops the router's patches from
# the database.
set file [open $level_dir/eco_cells.txt]
set names [lsearch -all -inline -not [split [read $file] \n] ""]
close $file
set cells [get_cells -quiet $names]
if {[llength $cells] != [llength $names]} {
  error "eco: [llength $names] cells listed, [llength $cells] found"
}

# ---------------------------------------------------------------- reroute
# A removed cell joins its input and output nets, whose wires are redone.
if {[llength $names] > 0} {
  set touched {}
  foreach name $names {
    lappend touched [[[[$block findInst $name] findITerm A] getNet] getName]
  }
  global_route -start_incremental
  remove_buffers $cells
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt
}

write_db $level_dir/eco.odb
