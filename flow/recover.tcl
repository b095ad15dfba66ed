# ============================================================================
# recover.tcl : power recovery on the global routes
# ============================================================================
# Cells on paths whose slack stays above the recovery margin at SS are sized
# down, and SLVT cells go to their LVT twins, until that slack is spent. The
# clock network and the port buffers are left to their own stages.
set corners $::env(REPAIR_CORNERS)
source flow/load.tcl
source flow/reports.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/grt.odb
set block [ord::get_db_block]
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# ---------------------------------------------------------------- before
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    dict set masters [$inst getName] [$master getName]
  }
  return $masters
}

estimate_parasitics -global_routing
set before [cell_masters]
set setup_before [sta::worst_slack -max]
set under_before [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::env(RECOVER_MARGIN)] {
  dict set under_before [string map {\\ ""} [get_full_name [get_property $path endpoint]]] \
    [get_property $path slack]
}

# ---------------------------------------------------------------- candidates
# Clock network cells, port buffers, fill and blocks are left alone.
proc is_dont_use {master} {
  foreach pattern $::env(LAYOUT_DONT_USE) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [regexp {^(ICG|CKINV|DHL|DLL)} [[$inst getMaster] getName]]
}

proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Worst setup and hold slack over a cell's pins
proc cell_slacks {name} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "" && $max ne "INF"} { set setup [expr {min($setup, $max)}] }
    if {$min ne "" && $min ne "INF"} { set hold [expr {min($hold, $min)}] }
  }
  return [list $setup $hold]
}

proc width_of {master} {
  return [[[ord::get_db] findMaster $master] getWidth]
}

# Masters of the same function and threshold, narrower than the cell's own,
# narrowest first
proc smaller_masters {master} {
  if {![regexp {_ASAP7_75t_(L|SL)$} $master -> vt]} {
    return {}
  }
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set width [width_of $master]
  set family [regsub {x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|SL)$} $master ""]
  set found {}
  foreach other [sta::find_equiv_cells $lib_cell] {
    set name [get_name $other]
    if {$name eq $master || ![string match *_ASAP7_75t_$vt $name] || [is_dont_use $name]
        || [regsub {x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|SL)$} $name ""] ne $family} {
      continue
    }
    set w [width_of $name]
    if {$w < $width} {
      lappend found [list $w $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# A change stands when the cell's worst setup slack stays at or above the
# recovery margin, its hold slack does not fall under the hold margin (or
# below what it was, where it was already lower), and no slew limit breaks.
proc try_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  lassign [cell_slacks $name] setup_before hold_before
  set slews_before [sta::max_slew_violation_count]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  lassign [cell_slacks $name] setup hold
  if {$setup >= $::recover_margin
      && $hold >= min($::hold_margin, $hold_before)
      && [sta::max_slew_violation_count] <= $slews_before} {
    return 1
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
  return 0
}

set recover_margin $::env(RECOVER_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]
      || [$inst isDoNotTouch] || [on_clock_net $inst] || [port_buffer $inst]} {
    continue
  }
  lappend candidates [list [lindex [cell_slacks [$inst getName]] 0] [$inst getName]]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# ---------------------------------------------------------------- recovery
# Threshold first, since an SLVT cell costs a third more internal power than
# its LVT twin at the same size; then size, narrowest first.
global_route -start_incremental
set swapped 0
set downsized 0
foreach entry $candidates {
  lassign $entry slack name
  if {$slack < $recover_margin} {
    break
  }
  set master [[[$block findInst $name] getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master]} {
    set twin [regsub {_SL$} $master _L]
    if {![is_dont_use $twin] && [try_master $name $twin]} {
      incr swapped
    }
  }
}
foreach entry $candidates {
  lassign $entry slack name
  if {$slack < $recover_margin} {
    break
  }
  foreach smaller [smaller_masters [[[$block findInst $name] getMaster] getName]] {
    if {[try_master $name $smaller]} {
      incr downsized
      break
    }
  }
}
puts "recover: $swapped cells SLVT to LVT, $downsized sized down, [llength $candidates] candidates"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/recover_congestion.rpt

# ---------------------------------------------------------------- ends the recovery cost
# Legalising the changed cells and routing their nets again moves wires
# that no single change saw. Every end that the recovery left under the
# margin, where it met the margin before or had 0.5 ps more, gets the cells
# of its fan-in cone back at their old masters, and these are legalised and
# routed again.
proc ends_under {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set pin [get_property $path endpoint]
    lappend ends [list [string map {\\ ""} [get_full_name $pin]] $pin [get_property $path slack]]
  }
  return $ends
}

for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  set lost {}
  foreach end [ends_under $recover_margin] {
    lassign $end name pin slack
    if {![dict exists $under_before $name] || $slack < [dict get $under_before $name] - 0.5} {
      lappend lost $pin
    }
  }
  if {[llength $lost] == 0} {
    break
  }
  set cone [dict create]
  foreach cell [get_fanin -to $lost -flat -only_cells] {
    dict set cone [string map {\\ ""} [get_full_name $cell]] 1
  }
  set restored 0
  global_route -start_incremental
  dict for {name master} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master
        && [dict exists $cone [string map {\\ ""} $name]]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr restored
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/recover_congestion.rpt
  puts "recover: round $round, [llength $lost] ends fell under the margin, $restored cells in their cones put back"
}
check_placement -verbose

# ---------------------------------------------------------------- changed cells
estimate_parasitics -global_routing
set after [cell_masters]
set out [open $reports/recover_cells.txt w]
puts $out "# cell old_master new_master"
set changed 0
dict for {name master} $before {
  if {[dict exists $after $name] && [dict get $after $name] ne $master} {
    puts $out "$name $master [dict get $after $name]"
    incr changed
  }
}
close $out
set setup_after [sta::worst_slack -max]
puts [format "recover: %d cells changed, setup %.1f -> %.1f ps" $changed $setup_before $setup_after]

stage_reports recover
write_db $level_dir/recover.odb
