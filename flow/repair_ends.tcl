# ============================================================================
# repair_ends.tcl : setup repair of the failing ends and their cones
# ============================================================================

# Setup is repaired only for the ends under the stage's margin. A repair of
# single cells on the failing paths runs first. Where ends stay under the
# margin, the repair that sizes the whole design together runs, and every
# cell outside the fan-in cones of those ends goes back to the size it had
# before; the cones keep what the repair gave them, and the single-cell
# repair mends what the sizes put back leave open.
proc failing_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend ends [get_property $path endpoint]
  }
  return $ends
}

proc repair_failing_ends {margin} {
  set ends [failing_ends $margin]
  if {[llength $ends] == 0} {
    puts "repair_failing_ends: no end under $margin ps"
    return
  }
  set first [llength $ends]
  repair_timing -setup -setup_margin $margin {*}$::env(SETUP_REPAIR_OPTIONS)
  set ends [failing_ends $margin]
  if {[llength $ends] == 0} {
    puts "repair_failing_ends: $first ends under $margin ps, all mended cell by cell"
    return
  }
  set cone [dict create]
  foreach cell [get_fanin -to $ends -flat -only_cells] {
    dict set cone [string map {\\ ""} [get_full_name $cell]] 1
  }
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $margin
  set kept 0
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[dict exists $cone [string map {\\ ""} $name]]} {
      incr kept
    } else {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $before $name]] 0]
      incr restored
    }
  }
  puts "repair_failing_ends: $first ends under $margin ps, [llength $ends] left after the repair cell by\
    cell, [dict size $cone] cells in their cones, $kept resized there, $restored outside put back"
  repair_timing -setup -setup_margin $margin {*}$::env(SETUP_REPAIR_OPTIONS)
}
