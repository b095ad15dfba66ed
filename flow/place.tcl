# ============================================================================
# place.tcl : global placement, scan stitching and legalisation
# ============================================================================
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
read_db $level_dir/floorplan.odb
source flow/timing.tcl
source flow/scan_chain.tcl
source flow/clock_branch.tcl
source flow/repair_ends.tcl

# ---------------------------------------------------------------- scan chain entries
# Where the chains leave the blocks is read before placement repairs put
# buffers on their nets. A block is a clock branch of its own.
set block [ord::get_db_block]
clock_branch_setup
set cells [open $level_dir/scan_cells.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> entry]
        && [regexp {^scan_in\[([0-9]+)\]$} [source_of $iterm] -> chain]} {
      set exit_pin [block_exit $inst $entry]
      puts $cells "head $chain [$inst getName] $exit_pin [centre [$inst findITerm $exit_pin]]\
        [source_of [$inst findITerm clk]] tile/[$inst getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    puts $cells "tail $chain [centre $bterm]"
  }
}

# ---------------------------------------------------------------- global placement
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

# ---------------------------------------------------------------- scan chains
# The branch rule follows the blocks' clock pins, so a level without blocks
# takes each clock as one branch and keeps nothing on the instances.
set branched [expr {[llength $::branch_columns] > 0}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [source_of [$inst findITerm CLK]]
    set branch $clock
    if {$branched} {
      set branch [clock_branch [$inst findITerm CLK]]
      record_branch $inst $branch
    }
    puts $cells "flop [$inst getName] [centre $inst] $clock $branch"
  }
}
close $cells

exec python3 flow/scan_stitch.py $level_dir/scan_cells.txt --chains $::env(SCAN_CHAINS) \
  --tail-clocks $::env(SCAN_TAIL_CLOCKS) --tcl $level_dir/scan_stitch.tcl \
  --report $level_dir/reports/scan_chains.rpt
source $level_dir/scan_stitch.tcl

# ---------------------------------------------------------------- repair and legalisation
# Setup repair can rebuild logic, and its new cells belong to no region. Each
# one that is not a buffer or an inverter joins the region of a cell on one
# of its nets, so that legalisation keeps the regions' logic inside them.
proc join_regions {} {
  set block [ord::get_db_block]
  if {[llength [$block getGroups]] == 0} {
    return
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
        || [string match BUF* $master] || [string match INV* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          $group addInst $inst
          puts "join_regions: [$inst getName] joins [$group getName]"
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
}

# The repeaters that the repairs put on the long spine and strip nets belong
# to no region. Each one that stands inside a region is placed in the buffer
# band beside it, on the nearer side and at its own x, before legalisation,
# which would otherwise push it out of the region wherever it found room.
proc place_in_bands {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED"
        || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$cx <= $x1 || $cx >= $x2 || $cy <= $y1 || $cy >= $y2} {
        continue
      }
      set targets {}
      foreach {distance target} [list [expr {$cy - $y1}] [expr {$y1 - $row_height}] \
                                      [expr {$y2 - $cy}] $y2] {
        if {$target < [$core yMin] || $target + $row_height > [$core yMax]} {
          continue
        }
        set blocked 0
        foreach macro $macros {
          lassign $macro m1 n1 m2 n2
          if {$cx > $m1 && $cx < $m2 && $target + $row_height > $n1 && $target < $n2} {
            set blocked 1
          }
        }
        if {!$blocked} {
          lappend targets [list $distance $target]
        }
      }
      if {[llength $targets] > 0} {
        $inst setLocation $x [lindex [lsort -integer -index 0 $targets] 0 1]
        incr moved
      }
      break
    }
  }
  puts "place_in_bands: $moved repeaters placed in the bands beside their regions"
}

estimate_parasitics -placement
repair_design
if {$::env(REPAIR_TIMING)} {
  repair_failing_ends $::env(PLACE_SETUP_MARGIN)
}
place_in_bands
join_regions
detailed_placement

# The ends that the bands and legalisation leave under the margin are
# repaired again, on the cells of their own paths.
if {$::env(REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_failing_ends $::env(PLACE_SETUP_MARGIN)
  place_in_bands
  join_regions
  detailed_placement
}
check_placement -verbose
source flow/vt_cap.tcl

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set reports $level_dir/reports
report_worst_slack -max -digits 1                           > $reports/place_timing.rpt
report_tns -digits 1                                        >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                       > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
                                                            > $reports/place_ends.rpt
report_design_area                                          > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                            > $reports/place_electrical.rpt

write_db $level_dir/place.odb
write_def $level_dir/place.def
write_verilog $level_dir/place.v
