# ============================================================================
# fences.tcl : regions that hold groups of the top's cells
# ============================================================================

# Cells whose names (without escapes) match one of the patterns join an
# exclusive region over the box, so that no other cell enters it.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]

  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set plain [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp -- $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fence $name: $count cells"
}

proc fence_rest {name} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  puts "fence $name: $count further cells"
}
