# ============================================================================
# scan_chain.tcl : odb steps for stitching scan chains
# ============================================================================

# Net on an output pin, made where the pin drives nothing yet.
proc scan_output_net {inst_name pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_[incr ::scan_nets]]
    $iterm connect $net
  }
  return $net
}

proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan_connect {inst_name pin net} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_clock_net {inst_name pin} {
  [[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet
}

# ---------------------------------------------------------------- tracing
# Port or cell output behind an input pin, through buffers and clock gates.
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
  }
}

proc centre {object} {
  set box [$object getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A block's chains run in series through its scan pins as the RTL joins
# them; the chain leaves the block at the first scan_out that feeds no
# scan_in of the same block.
proc block_exit {inst chain} {
  while {1} {
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    set next ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst
            && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> next]} {
          break
        }
      }
    }
    if {$next eq ""} {
      return "scan_out\[$chain\]"
    }
    set chain $next
  }
}

# ---------------------------------------------------------------- chain steps
proc scan_head {port inst_name pin} {
  scan_connect $inst_name $pin [scan_port_net $port]
}

proc scan_link {from from_pin to to_pin} {
  scan_connect $to $to_pin [scan_output_net $from $from_pin]
}

# A negative-level latch holds the last bit for half a cycle where the chain
# passes to another clock branch. It is clocked like the register or block
# that launches into it, is kept on that one's branch for the clock tree,
# and starts at that one's place in its fence. A block has no fence, so its
# latch joins the fence nearest the block's pin and stays out of the
# channels.
proc scan_lockup {from from_pin clock_pin to to_pin name branch} {
  set block [ord::get_db_block]
  set source [$block findInst $from]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm D] connect [scan_output_net $from $from_pin]
  [$latch findITerm CLK] connect [scan_clock_net $from $clock_pin]
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  scan_connect $to $to_pin $net
  record_branch $latch $branch

  if {[[$source getMaster] isBlock]} {
    set box [[$source findITerm $from_pin] getBBox]
    set groups [$block getGroups]
  } else {
    set box [$source getBBox]
    set groups [$source getGroup]
  }
  set x [$box xMin]
  set y [$box yMin]
  set fence [nearest_fence $groups $x $y]
  if {$fence ne ""} {
    lassign $fence group x y
    $group addInst $latch
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
}

# Group whose region lies nearest a point, and the point inside it.
proc nearest_fence {groups x y} {
  set best {}
  foreach group $groups {
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      continue
    }
    set region [$group getRegion]
    foreach box [$region getBoundaries] {
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
      set gap [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $group $inside_x $inside_y]
      }
    }
  }
  lrange $best 1 3
}

# The port leaves its tie cell for a net of its own, driven by a buffer from
# the chain's end; a tie cell left without loads goes.
proc scan_tail {from from_pin port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  # New names leave out the port's brackets. The timer can't match such a
  # name in a parasitics file, and the pins would lose their wires.
  set stem [string map {[ _ ] {}} $port]
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
  } else {
    set net [odb::dbNet_create $block ${stem}_chain]
  }
  $bterm connect $net

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${stem}_drive]
  [$buffer findITerm A] connect [scan_output_net $from $from_pin]
  [$buffer findITerm Y] connect $net
  place_near $buffer $from
}

proc place_near {inst other_name} {
  set other [[ord::get_db_block] findInst $other_name]
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
