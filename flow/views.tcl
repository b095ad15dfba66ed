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
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN).lef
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
