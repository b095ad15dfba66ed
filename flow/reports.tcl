# ============================================================================
# reports.tcl : timing, clock and area reports of a stage
# ============================================================================

proc stage_reports {stage} {
  set reports $::env(LEVEL_DIR)/reports

  # ---------------------------------------------------------------- summary
  report_worst_slack -max -digits 1                          > $reports/${stage}_timing.rpt
  report_tns -max -digits 1                                  >> $reports/${stage}_timing.rpt
  report_worst_slack -min -digits 1                          >> $reports/${stage}_timing.rpt
  report_tns -min -digits 1                                  >> $reports/${stage}_timing.rpt
  set summary [open $reports/${stage}_timing.rpt a]
  foreach corner $::corners {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] 0]
      puts $summary [format "%-3s %-4s %8.1f  %s" $corner $side [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $summary

  # ---------------------------------------------------------------- paths
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1                      > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1                      > $reports/${stage}_hold_paths.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
                                                             > $reports/${stage}_ends.rpt

  # ---------------------------------------------------------------- clock and cells
  report_clock_latency -digits 1                             > $reports/${stage}_clock.rpt
  report_clock_skew -digits 1                                >> $reports/${stage}_clock.rpt
  report_clock_skew -hold -digits 1                          >> $reports/${stage}_clock.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                             > $reports/${stage}_electrical.rpt
  report_design_area                                         > $reports/${stage}_area.rpt
}
