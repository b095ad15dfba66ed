# ============================================================================
# signoff_spef.tcl : sign-off's parasitics in a repair session
# ============================================================================

# The views are characterised on the same files read the same way, with a
# check that every loaded net is annotated (flow/views.tcl).
proc read_signoff_spef {file} {
  if {![file exists $file]} {
    error "no sign-off extraction $file"
  }
  read_spef $file
}

# Hold slack of every end within 30 ps of its check, worst first, so that
# two passes can be compared end by end
proc report_hold_ends {file} {
  set out [open $file w]
  puts $out "# endpoint hold_slack_ps"
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 30] {
    puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $out
}
