# ============================================================================
# clock_branch.tcl : clock branch of each register at the top
# ============================================================================

# Each clock gate is a branch of its own. Free registers of clk share one
# branch for each band and tile column, and axi_aclk has one. The scan stitch
# and the tree script both name branches here, so that the chains follow the
# tree that is built later.

# ---------------------------------------------------------------- geometry
proc clock_branch_setup {} {
  set block [ord::get_db_block]
  set columns {}
  set ::branch_tile_bottom 1e9
  set ::branch_tile_top 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [[$inst findITerm clk] getBBox]
    lappend columns [format %.3f [expr {([$pin xMin] + [$pin xMax]) / 2000.0}]]
    set box [$inst getBBox]
    set ::branch_tile_bottom [expr {min($::branch_tile_bottom, [$box yMin] / 1000.0)}]
    set ::branch_tile_top    [expr {max($::branch_tile_top, [$box yMax] / 1000.0)}]
  }
  set ::branch_columns [lsort -real -unique $columns]
}

proc branch_band {y} {
  expr {$y < $::branch_tile_bottom ? "south" : ($y > $::branch_tile_top ? "north" : "spine")}
}

proc branch_column {x} {
  set best 0
  for {set index 1} {$index < [llength $::branch_columns]} {incr index} {
    if {abs([lindex $::branch_columns $index] - $x) < abs([lindex $::branch_columns $best] - $x)} {
      set best $index
    }
  }
  return $best
}

# ---------------------------------------------------------------- branch of a clock pin
# Walks up from a clock pin through buffers and inverters. Returns
# gate/INSTANCE behind a clock gate, axi for axi_aclk, and BAND/COLUMN for a
# free register of clk, placed by the register's own location.
proc clock_branch {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "axi_aclk"} {
        return axi
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      return [branch_band $y]/[branch_column $x]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return gate/[$source getName]
    }
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      return none
    }
    set net [[$source findITerm A] getNet]
  }
  return none
}

# ---------------------------------------------------------------- kept branch
# The stitch keeps each register's branch on the instance, so that the tree
# script finds the same one after legalisation has moved it.
proc record_branch {inst branch} {
  set property [odb::dbStringProperty_find $inst clock_branch]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $inst clock_branch $branch
  } else {
    $property setValue $branch
  }
}

proc kept_branch {iterm} {
  set property [odb::dbStringProperty_find [$iterm getInst] clock_branch]
  if {$property ne "NULL"} {
    return [$property getValue]
  }
  return [clock_branch $iterm]
}
