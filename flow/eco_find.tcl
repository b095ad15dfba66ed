# ============================================================================
# eco_find.tcl : hold cells that a routed level's setup misses can spare
# ============================================================================
# Sourced by eco_slow.tcl and eco_fast.tcl, each with one corner loaded. The
# port budgets count from the register nearest the mean clock arrival, which
# with both corners in one session was a register 22 ps off the slow
# corner's mean, so the sessions load one corner each, as sign-off does.
set slow [lindex $::env(REPAIR_CORNERS) 0]
set fast [lindex $::env(REPAIR_CORNERS) end]
set corners [expr {$eco_pass eq "slow" ? $slow : $fast}]
source flow/load.tcl
source flow/reports.tcl
source flow/signoff_spef.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/$::env(REPAIR_IN).odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- extracted timing
# Sign-off's own extraction of the input database, at this session's corner.
# Sign-off's extraction is read before the constraints, so that the port
# budgets count from the register that sign-off takes as nearest the mean
# clock arrival at this corner; read before it, the SDC chose that register
# on the layout tool's estimates.
read_signoff_spef $::env(REPAIR_SPEF)/$corners.spef
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]

set target $::env(ECO_SETUP_MARGIN)
set margin $::env(ECO_HOLD_MARGIN)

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

proc hold_slack {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
  return [expr {$path eq "" ? [list 1e9 ""] : [list [get_property $path slack] $path]}]
}

# ---------------------------------------------------------------- slow corner: setup misses
# The global-route repair pads every input INPUT_HOLD_GUARD beyond its hold
# need, so input paths can miss setup by a few ps once extracted. Each path
# under ECO_SETUP_MARGIN is listed with its hold cells, nearest the end
# first, and with their delays on its setup and hold paths.
if {$eco_pass eq "slow"} {
  set misses [find_timing_paths -path_delay max -slack_max $target \
    -group_path_count 10000 -endpoint_path_count 1]
  set table [open $level_dir/$::env(REPAIR_OUT)_slow.txt w]
  foreach path $misses {
    set endpoint [get_full_name [get_property $path endpoint]]
    lassign [hold_slack $endpoint] hold hold_path
    set chain {}
    set pin $endpoint
    while {$hold_path ne ""} {
      set cell [hold_cell_before $pin]
      if {$cell eq "" || [dict exists $chain $cell]} {
        break
      }
      set gain [cell_delay $path $cell]
      set delay [cell_delay $hold_path $cell]
      if {$gain eq "" || $delay eq ""} {
        break
      }
      dict set chain $cell [list $gain $delay]
      set pin [get_full_name [get_pins -of_objects [get_cells $cell] -filter "direction == input"]]
    }
    puts $table [list $endpoint [get_property $path slack] $hold $chain]
  }
  close $table
  return
}

# ---------------------------------------------------------------- fast corner: what can go
# Hold cells are taken out of a path under ECO_SETUP_MARGIN, nearest the end
# first, while its hold at both corners stays above ECO_HOLD_MARGIN. A cell
# of about 30 ps at SS can leave a path short of setup with hold to spare
# below that margin, so a cell also goes where the smaller of setup and hold
# grows without it.
set removed {}
set file [open $level_dir/$::env(REPAIR_OUT)_slow.txt]
set rows [lsearch -all -inline -not [split [read $file] \n] ""]
close $file
set eco_report [open $reports/$::env(REPAIR_OUT).rpt w]
puts $eco_report "endpoints under $target ps of setup at $slow: [llength $rows]"
foreach row $rows {
  lassign $row endpoint setup slow_hold chain
  lassign [hold_slack $endpoint] fast_hold hold_path
  set taken {}
  dict for {cell delays} $chain {
    lassign $delays gain slow_delay
    if {$setup >= $target || $cell in $removed || $hold_path eq ""} {
      break
    }
    set fast_delay [cell_delay $hold_path $cell]
    if {$fast_delay eq ""} {
      break
    }
    set hold_after [expr {min($slow_hold - $slow_delay, $fast_hold - $fast_delay)}]
    set balanced [expr {min($setup + $gain, $hold_after) > min($setup, $slow_hold, $fast_hold)}]
    if {$hold_after < $margin && !$balanced} {
      break
    }
    lappend taken $cell
    lappend removed $cell
    set setup [expr {$setup + $gain}]
    set slow_hold [expr {$slow_hold - $slow_delay}]
    set fast_hold [expr {$fast_hold - $fast_delay}]
  }
  puts $eco_report [format "%-60s setup %7.1f  hold %7.1f  taken %s" $endpoint \
    [lindex $row 1] [expr {min($slow_hold, $fast_hold)}] \
    [expr {[llength $taken] ? $taken : "none"}]]
}
puts $eco_report "hold cells taken out: [llength $removed]"
close $eco_report

set list [open $level_dir/$::env(REPAIR_OUT)_cells.txt w]
foreach name $removed {
  puts $list $name
}
close $list
