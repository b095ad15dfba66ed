# ============================================================================
# eco_setup.tcl : setup repair on the routed level, on sign-off's extraction
# ============================================================================
# The nets over their slew, capacitance or fanout limits and the ends under
# ECO_SETUP_MARGIN at the slow corner, as sign-off's extraction of the input
# database times them, are repaired, the ends cell by cell.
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
# Sign-off's extraction is read before the constraints, so that the port
# budgets count from the register that sign-off takes as nearest the mean
# clock arrival at this corner; read before it, the SDC chose that register
# on the layout tool's estimates.
read_signoff_spef $::env(REPAIR_SPEF)/$slow.spef
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [llength [$block getInsts]]
set setup_before [sta::worst_slack -max]

# ---------------------------------------------------------------- slew
# A net that the global routes estimated within its slew limit can leave it
# once routed and extracted. Its driver is sized up, one size at a time;
# no buffer is added, since the design repair buffers every net into the
# tiles for edges sharper than their limits.
proc slew_violators {} {
  set file [file join $::level_dir reports $::stage.slew.rpt]
  report_check_types -max_slew -violators > $file
  set pins {}
  foreach line [split [read [set handle [open $file]]] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

proc larger_master {master} {
  if {![regexp {_ASAP7_75t_(L|SL)$} $master -> vt]} {
    return ""
  }
  set width [[[ord::get_db] findMaster $master] getWidth]
  set family [regsub {x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|SL)$} $master ""]
  set found {}
  foreach other [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
    set name [get_name $other]
    set skip 0
    foreach pattern $::env(LAYOUT_DONT_USE) {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip || ![string match *_ASAP7_75t_$vt $name]
        || [regsub {x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|SL)$} $name ""] ne $family} {
      continue
    }
    set w [[[ord::get_db] findMaster $name] getWidth]
    if {$w > $width} {
      lappend found [list $w $name]
    }
  }
  return [lindex [lsort -integer -index 0 $found] 0 1]
}

global_route -start_incremental
set slews_before [sta::max_slew_violation_count]
for {set round 0} {$round < 4 && [sta::max_slew_violation_count] > 0} {incr round} {
  set drivers {}
  foreach pin [slew_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] == 1} {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set bigger [larger_master [get_property $cell ref_name]]
    if {$bigger ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
    }
  }
}
set slews_after [sta::max_slew_violation_count]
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
puts [format "eco_setup: %d cells changed or added (%d new), slew violations %d -> %d, setup %.1f -> %.1f ps" \
  $changed [expr {[llength [$block getInsts]] - $before}] $slews_before $slews_after $setup_before \
  [sta::worst_slack -max]]

write_db $level_dir/${stage}_setup.odb
