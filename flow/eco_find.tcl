# ============================================================================
# eco_find.tcl : hold cells that a routed level's setup misses can spare
# ============================================================================
set corners $::env(REPAIR_CORNERS)
source flow/load.tcl
source flow/reports.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/route.odb
set block [ord::get_db_block]
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]

set slow [lindex $corners 0]
set margin $::env(ECO_HOLD_MARGIN)

# ---------------------------------------------------------------- extracted timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/eco.spef
read_spef $level_dir/eco.spef

# Delay of a cell on the worst hold path through it at one corner, so that
# taking the cell out is judged where hold is tightest.
proc cell_delay {path inst} {
  set input ""
  set output ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name [get_cells -of_objects $pin]] ne $inst} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input [get_property $point arrival]
    } else {
      set output [get_property $point arrival]
    }
  }
  if {$input eq "" || $output eq ""} {
    return ""
  }
  return [expr {$output - $input}]
}

# The nearest hold cell ahead of a pin, through single-load buffers such as
# a kept port buffer, where the hold cell itself drives one load.
proc hold_cell_before {pin} {
  set iterm [$::block findITerm [string map {\\ ""} $pin]]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set loads [lmap load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load
    }]
    set inst [$driver getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    if {[string match hold* [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# ---------------------------------------------------------------- hold cells on missed setup paths
# The global-route repair pads every input INPUT_HOLD_GUARD beyond its hold
# need, so input paths can miss setup by a few ps once extracted. Hold cells
# are taken out of a path with less than ECO_SETUP_MARGIN of setup, last
# one first, while its hold at every corner stays above ECO_HOLD_MARGIN.
set removed {}
set eco_report [open $reports/eco.rpt w]
set target $::env(ECO_SETUP_MARGIN)
set misses [find_timing_paths -path_delay max -scenes $slow -slack_max $target \
  -group_path_count 10000 -endpoint_path_count 1]
puts $eco_report "endpoints under $target ps of setup at $slow: [llength $misses]"
foreach path $misses {
  set endpoint [get_full_name [get_property $path endpoint]]
  set setup [get_property $path slack]
  set hold {}
  foreach corner $corners {
    set hold_path [lindex [find_timing_paths -path_delay min -to $endpoint -scenes $corner] 0]
    dict set hold $corner [expr {$hold_path eq "" ? 1e9 : [get_property $hold_path slack]}]
  }
  set pin $endpoint
  set taken {}
  while {$setup < $target} {
    set cell [hold_cell_before $pin]
    if {$cell eq "" || $cell in $removed} {
      break
    }
    set gain [cell_delay $path $cell]
    if {$gain eq ""} {
      break
    }

    # Hold must keep the margin at every corner without the cell.
    set after {}
    foreach corner $corners {
      set hold_path [lindex [find_timing_paths -path_delay min -to $endpoint -scenes $corner] 0]
      set delay [expr {$hold_path eq "" ? "" : [cell_delay $hold_path $cell]}]
      if {$delay eq ""} {
        set after {}
        break
      }
      dict set after $corner [expr {[dict get $hold $corner] - $delay}]
    }
    if {$after eq "" || [tcl::mathfunc::min {*}[dict values $after]] < $margin} {
      break
    }
    lappend taken $cell
    lappend removed $cell
    set setup [expr {$setup + $gain}]
    set hold $after
    set pin [get_full_name [get_pins -of_objects [get_cells $cell] -filter "direction == input"]]
  }
  puts $eco_report [format "%-60s setup %7.1f  hold %7.1f  taken %s" $endpoint \
    [get_property $path slack] [tcl::mathfunc::min {*}[dict values $hold]] \
    [expr {[llength $taken] ? $taken : "none"}]]
}
puts $eco_report "hold cells taken out: [llength $removed]"
close $eco_report

set list [open $level_dir/eco_cells.txt w]
foreach name $removed {
  puts $list $name
}
close $list
