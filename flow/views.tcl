# ============================================================================
# views.tcl : abstract and timing view of a level
# ============================================================================
set view $::env(VIEW)
set level_dir $::env(LEVEL_DIR)
set views_dir $level_dir/views
set source $::env(VIEW_SOURCE)

if {$view ne "lef"} {
  set ::env(CORNER) [string toupper $view]
}
source flow/load.tcl
read_db $level_dir/$source.odb

if {$view eq "lef"} {
  # ---------------------------------------------------------------- abstract
  # Each used layer is closed except for a band along the edges, where the
  # level's own shapes are written as drawn. The parent can then reach the
  # pins through the gaps in that band, and sees every wire it could short to.
  set lef $views_dir/$::env(DESIGN).lef
  write_abstract_lef {*}$::env(ABSTRACT_OPTIONS) $lef

  # The abstract repeats each pin's own shape as an obstruction, which a
  # router check takes for another net at the end of the pin. Those copies
  # are dropped, since the pin stands for the same metal.
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set pin_shapes {}
  set section ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin }
      OBS   { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT  {
        if {$section eq "pin"} {
          dict set pin_shapes [list $layer {*}[lrange $words 1 4]] 1
        }
      }
    }
  }
  set kept {}
  set section ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin }
      OBS   { set section obs }
      LAYER { set layer [lindex $words 1] }
    }
    if {$section eq "obs" && [lindex $words 0] eq "RECT"
        && [dict exists $pin_shapes [list $layer {*}[lrange $words 1 4]]]} {
      continue
    }
    lappend kept $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
} else {
  # ---------------------------------------------------------------- timing model
  # Without a driving cell, which would be counted into every arc of the view.
  set ::no_driving_cell 1
  if {$source eq "place"} {
    source flow/timing.tcl
    estimate_parasitics -placement
  } else {
    # Sign-off's extraction, which the hand-off delivers. ASAP7 has one RC
    # set, so its slow-corner file serves every corner.
    source flow/tree_timing.tcl
    read_spef $::env(VIEW_SPEF)

    # A net that the SPEF spells otherwise is left without its wire and
    # without an error, so any loaded net that lacks parasitics stops the
    # view. Unloaded nets, such as unused full-adder carries and unread
    # inputs, have none.
    set report $level_dir/reports/views_${view}_annotation.rpt
    report_parasitic_annotation -report_unannotated > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set missing 0
    foreach line $lines {
      if {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
        incr missing $count
      } elseif {[regexp {^ +(\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
          set driver [get_ports $name]
        }
        set net [get_nets -of_objects $driver]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
          incr missing
        }
      }
    }
    if {$missing} {
      error "$missing loaded nets lack parasitics in $::env(VIEW_SPEF) ($report)"
    }
  }
  write_timing_model -library_name $::env(DESIGN)_$view $views_dir/$::env(DESIGN)_$view.lib
}
