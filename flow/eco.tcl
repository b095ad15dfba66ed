# ============================================================================
# eco.tcl : last setup repair on the routed database
# ============================================================================
set corners $::env(REPAIR_CORNERS)
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/$::env(REPAIR_OUT)_setup.odb
set block [ord::get_db_block]
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- cells to take out
# The list comes from sign-off's extraction of the stage's input, read by
# eco_slow.tcl and eco_fast.tcl, sessions of their own, and is applied to
# the database that eco_setup.tcl repaired.
set file [open $level_dir/$::env(REPAIR_OUT)_cells.txt]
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
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/$::env(REPAIR_OUT)_drc.rpt -verbose 1
  check_antennas -report_file $reports/$::env(REPAIR_OUT)_antenna.rpt
}

# ---------------------------------------------------------------- supply gaps
# The grid generator cuts a stripe of one net around the other net's vias,
# and where the stripe is a clipped 0.1-um sliver at the core edge the gap
# is 40 nm, which breaks the M8 end-to-end spacing (M8.S.5). Pieces of one
# net in line with a gap under the layer's pitch are joined again.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    set pieces {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M8 M9}} {
        lappend pieces [list [[$sbox getTechLayer] getName] [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
      }
    }
    foreach piece [lsort -index 3 -integer $pieces] {
      lassign $piece layer y1 y2 x1 x2
      foreach other $pieces {
        lassign $other other_layer other_y1 other_y2 other_x1 other_x2
        set gap [expr {$other_x1 - $x2}]
        if {$other_layer eq $layer && $other_y1 == $y1 && $other_y2 == $y2 && $gap > 0
            && $gap < [[$tech findLayer $layer] getPitch]} {
          odb::dbSBox_create $swire [$tech findLayer $layer] $x2 $y1 $other_x1 $y2 STRIPE
          puts "eco: [$net getName] $layer joined across [ord::dbu_to_microns $gap] um at\
            [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y1]"
        }
      }
    }
  }
}

write_db $level_dir/$::env(REPAIR_OUT).odb
write_def $level_dir/$::env(REPAIR_OUT).def
