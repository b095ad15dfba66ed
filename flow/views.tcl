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
    source flow/tree_timing.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views_dir/$::env(DESIGN)_$view.spef
    read_spef $views_dir/$::env(DESIGN)_$view.spef
  }
  write_timing_model -library_name $::env(DESIGN)_$view $views_dir/$::env(DESIGN)_$view.lib
}
