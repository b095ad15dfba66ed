# ============================================================================
# eco_function.tcl : functional ECO on the routed top
# ============================================================================
set start_time [clock seconds]
set corners $::env(REPAIR_CORNERS)
source flow/load.tcl
source flow/reports.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]

set existing [$block getInsts]
set start_names [dict create]
foreach inst $existing {
  dict set start_names [$inst getName] 1
}
set before [llength $existing]
set new_cells {}
set new_registers {}
set old_nets {}
set removed {}

# ---------------------------------------------------------------- edits
# The procedures below carry out the edit list that flow/eco_patch.py
# writes; database names of cells and nets are found, never guessed.
proc eco_output_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_out_[incr ::eco_nets]"]
    $iterm connect $net
  }
  return $net
}

# An input port's own net feeds its port buffer alone; logic hangs behind it.
proc eco_port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_constant {value} {
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set name "eco_tie_[incr ::eco_ties]"
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::new_cells $inst
  return $net
}

proc eco_new_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_new_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
}

# New registers are built as scan flops at once; clock, scan enable and
# chain are joined once their place is known.
proc eco_new_register {name master outputs} {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
    error "eco: no scan twin for $master"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}] $name]
  foreach pin $outputs {
    [$inst findITerm $pin] connect [odb::dbNet_create $::block "eco_q_[incr ::eco_nets]"]
  }
  lappend ::new_cells $inst
  lappend ::new_registers $inst
}

proc eco_attach {name pin net} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets $old
    $iterm disconnect
  }
  $iterm connect $net
}

# An output port is driven through its port buffer, whose input moves.
proc eco_attach_port {port net} {
  set port_net [[$::block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      lappend ::old_nets [$input getNet]
      $input disconnect
      $input connect $net
      return
    }
  }
  error "eco: port $port has no port buffer"
}

# A removed register leaves its chain: its successor takes its scan input.
proc eco_remove_register {name} {
  set inst [$::block findInst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  set iterm [lindex [scan_step $output] 0]
  if {$iterm eq ""} {
    error "eco: removed register $name has no scan successor"
  }
  chain_count [chain_of_net $output] [clock_name $inst] -1
  $iterm disconnect
  $iterm connect $scan_in
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK}} {
      lappend ::old_nets $net
    }
  }
  lappend ::removed [list $name [[$inst getMaster] getName] "register of the release netlist that the patched RTL no longer has"]
  set clock [[$inst findITerm CLK] getNet]
  $clock setDoNotTouch 0
  odb::dbInst_destroy $inst
  $clock setDoNotTouch 1
}

# ---------------------------------------------------------------- scan chains
proc scan_successor {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  expr {($pin eq "SI" && [string match SDF* [$master getName]])
        || ($pin eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]])
        || ($pin eq "A" && [string match *_drive [[$iterm getInst] getName]])
        || ([$master isBlock] && [string match scan_in* $pin])}
}

# Load pin of a net that leads to the next scan element, straight or through
# buffers (hold cells on a shift path), and that element's output net.
proc scan_step {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[scan_successor $iterm]} {
      if {[[$inst getMaster] isBlock]} {
        return [list $iterm ""]
      }
      set output [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN"
                        : [string match scan_lockup_* [$inst getName]] ? "Q" : "Y"}]
      return [list $iterm [[$inst findITerm $output] getNet]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set next [scan_step [[$inst findITerm Y] getNet]]
    if {[lindex $next 0] ne ""} {
      return [list $iterm [lindex $next 1]]
    }
  }
  return {"" ""}
}

# Chain index of a scan net: its path is followed to a scan_out port.
proc chain_of_net {net} {
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set next [lindex [scan_step $net] 1]
    if {$next eq ""} {
      # The chain's last buffer drives the port through repeaters and the
      # port buffer.
      set chain [port_behind_buffers $net 40]
      if {$chain eq ""} {
        error "eco: scan path from [$net getName] ends before a scan_out port"
      }
      return $chain
    }
    set net $next
  }
  error "eco: scan path from [$net getName] does not end"
}

proc port_behind_buffers {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      return $chain
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set chain [port_behind_buffers [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$chain ne ""} {
        return $chain
      }
    }
  }
  return ""
}

set chain_counts {}
proc chain_count {chain clock step} {
  dict update ::chain_counts $chain counts {
    dict incr counts $clock $step
  }
}

proc clock_name {inst} {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  expr {$root eq "axi_aclk" ? "axi_aclk" : "clk"}
}

# Port behind a clock net through buffers and inverters, or "gated" where a
# clock gate or anything else drives it.
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set result gated
  foreach bterm [$net getBTerms] {
    set result [$bterm getName]
  }
  if {$result eq "gated"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        set result [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::clock_roots($net) $result
}

# ---------------------------------------------------------------- patch
global_route -start_incremental
source $::env(ECO_EDITS)

# Gates left without a load are swept back to the registers.
proc sweep {} {
  set count 0
  set work $::old_nets
  set ::old_nets {}
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[catch {$net getName}]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || [$net isSpecial]} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL)} [$master getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set used 1
      }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
        lappend work $input
      }
    }
    lappend ::removed [list [$inst getName] [$master getName] "gate of a replaced cone, left without a load"]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr count
  }
  return $count
}
sweep

# ---------------------------------------------------------------- places
# Each new cell starts at the middle of the pins that it drives, so that the
# logic of a patched cone sits by the register or tile pin that it feeds. An
# input from existing logic then taps the copy of its signal, along that
# signal's buffer tree, that lies nearest the cell, as the release's cones
# did, so that few new long wires are needed.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc settle {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::new_cells {
      if {[info exists ::neighbours($inst)]} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [[$other getMTerm] getName] in {SI}} continue
          if {[info exists ::place($other_inst)]} {
            if {$::place($other_inst) ne ""} {
              lappend xs [lindex $::place($other_inst) 0]
              lappend ys [lindex $::place($other_inst) 1]
            }
          } else {
            set point [pin_point $other]
            if {$point ne ""} {
              lappend xs [lindex $point 0]
              lappend ys [lindex $point 1]
            }
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs]} {
        set ::place($inst) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
}

# Nets of a signal's buffer tree below a net, with the place of each driver
proc buffer_tree {net} {
  set tree {}
  set work [list $net]
  while {[llength $work] && [llength $tree] < 200} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set point [pin_point $iterm]
        if {$point ne ""} {
          lappend tree [list $current {*}$point]
        }
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $::new_cells $inst] >= 0} continue
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![$output isSpecial]} {
        lappend work $output
      }
    }
  }
  return $tree
}

foreach inst $new_cells {
  set place($inst) {}
}
settle 20
set taps 0
foreach inst $new_cells {
  lassign $place($inst) x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $new_cells $driver] >= 0} continue
    set best ""
    foreach item [buffer_tree $net] {
      lassign $item candidate cx cy
      set gap [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $candidate]
      }
    }
    set candidate [lindex $best 1]
    if {$candidate ne "" && $candidate ne $net} {
      $iterm disconnect
      $iterm connect $candidate
      incr taps
    }
  }
}
puts "eco: $taps inputs moved to a nearer copy of their signal"
settle 20
foreach inst $new_cells {
  if {$place($inst) eq ""} {
    error "eco: no place found for [$inst getName]"
  }
}

# ---------------------------------------------------------------- clock and chains
# A new register takes the leaf clock net of a near register on a free clk
# branch and follows it in its chain, so no chain changes branch. Among the
# registers within 15 um of its start, or within 5 um of the nearest one,
# the one on the chain with the fewest new registers is taken, and the new
# register starts beside it, so that the leaf wire stays short, which the
# clock slew limit needs, and the chains' lengths stay within a few flops of
# each other. Where the leaves within reach are full, the reach grows by
# 5 um at a time.
set free_registers {}
foreach inst $existing {
  if {[catch {$inst getName}]} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk"} continue
  lappend free_registers $inst
}
proc register_chain {inst} {
  if {![info exists ::register_chains($inst)]} {
    set ::register_chains($inst) [chain_of_net [[$inst findITerm QN] getNet]]
  }
  return $::register_chains($inst)
}
for {set chain 0} {$chain < 16} {incr chain} {
  set added($chain) 0
}
set reach [ord::microns_to_dbu 15]
set slack_reach [ord::microns_to_dbu 5]
set widest_reach [ord::microns_to_dbu 80]

# At most 16 new registers join one leaf net, so that no leaf of the
# release's balanced tree is made much later.
set leaf_limit 16
foreach inst $new_registers {
  lassign $place($inst) x y
  set near {}
  foreach other $free_registers {
    set box [$other getBBox]
    lappend near [list [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}] $other]
  }
  set near [lsort -integer -index 0 $near]
  set limit [expr {max($reach, [lindex $near 0 0] + $slack_reach)}]
  set best ""
  while {$best eq "" && $limit <= $widest_reach} {
    foreach item $near {
      lassign $item gap other
      if {$gap > $limit} break
      set leaf [[$other findITerm CLK] getNet]
      if {[info exists leaf_loads($leaf)] && $leaf_loads($leaf) >= $leaf_limit} continue
      if {[lindex [scan_step [[$other findITerm QN] getNet]] 0] eq ""} continue
      set chain [register_chain $other]
      set score [list $added($chain) $gap]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
          || ([lindex $score 0] == [lindex $best 0 0] && $gap < [lindex $best 0 1])} {
        set best [list $score $other $chain]
      }
    }
    incr limit $slack_reach
  }
  if {$best eq ""} {
    error "eco: no free-clock register in a chain within reach for [$inst getName]"
  }
  lassign $best score neighbour chain
  incr leaf_loads([[$neighbour findITerm CLK] getNet])
  set neighbours($inst) $neighbour
  set ::register_chains($inst) $chain
  incr added($chain)
  set box [$neighbour getBBox]
  set place($inst) [list [$box xMin] [$box yMin]]
  $inst setLocation [$box xMin] [$box yMin]
}
settle 10

# The new cells join no fence. The spine's own fence is nine rows tall and
# full, and the free sites next to it are in the bands that the release
# keeps for buffers, so that is where the new cells are legalized.
source flow/scan_chain.tcl
foreach inst $new_cells {
  lassign $place($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- legal places
# Cells in place stay where they are; fill under the new cells goes.
# Fill, decaps included, goes before each legalisation and is placed again
# by the final stage.
proc remove_fill {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "eco: $count fill cells removed"
}

proc legalize {locked} {
  remove_fill
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set before {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend before $inst {*}[$inst getLocation]
    }
  }
  detailed_placement
  set moves {}
  foreach {inst x y} $before {
    lassign [$inst getLocation] nx ny
    set gap [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$gap > 10000} {
      lappend moves [list $gap [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny]]
    }
  }
  puts "eco: [llength $moves] cells moved more than 10 um"
  foreach item [lrange [lsort -integer -decreasing -index 0 $moves] 0 9] {
    puts "eco:   [lrange $item 1 end]"
  }
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
}
# The new cells are legalized first, so that their clock and chain are
# chosen from where they stand.
legalize $existing

# ---------------------------------------------------------------- clock and chain joins
set scan_buffers 0
foreach inst $new_registers {
  set neighbour $neighbours($inst)
  set chain $::register_chains($inst)
  set clock [[$neighbour findITerm CLK] getNet]
  set held [$clock isDoNotTouch]
  $clock setDoNotTouch 0
  [$inst findITerm CLK] connect $clock
  $clock setDoNotTouch $held
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  # The link into the release's register that follows gets a buffer of its
  # own: that register may be neither sized nor padded, and the new register
  # stands beside it.
  set successor [lindex [scan_step [[$neighbour findITerm QN] getNet]] 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_scan_[incr scan_buffers]]
  set link [odb::dbNet_create $block eco_scan_[set scan_buffers]_net]
  [$buffer findITerm A] connect [[$inst findITerm QN] getNet]
  [$buffer findITerm Y] connect $link
  $successor disconnect
  $successor connect $link
  lassign [$inst getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  [$inst findITerm SI] connect [[$neighbour findITerm QN] getNet]
  chain_count $chain clk 1
  set a [$inst getBBox]
  set b [$neighbour getBBox]
  set gap [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
  puts "eco: [$inst getName] on the clock and chain $chain of [$neighbour getName], [ord::dbu_to_microns $gap] um"
}
sweep


# ---------------------------------------------------------------- repair
# Only the new cells may be sized; buffers go onto new and patched nets. The
# ECO adds a few hundred cells to 105,000, so area is priced low against
# slack, or the repair stops short on the long new wires of the spine. On
# the placement the repair aims further than on extracted wires, since once
# routed it can only size.
set_opt_config -area_per_period 30
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
set patched_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set patched_nets $net 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $patched_nets $net]
      && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_PLACE_SETUP_MARGIN)

legalize $existing
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/eco_function_drc.rpt -verbose 1

# ---------------------------------------------------------------- timing repair on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/eco_function.spef
read_spef $level_dir/eco_function.spef
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# New loads on the release's leaf clock nets make some of its ends a little
# later, so hold may pad any net that misses, still with new cells only.
foreach net $held_nets {
  if {![catch {$net getName}]} {
    $net setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
legalize $existing
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/eco_function_drc.rpt -verbose 1

# ---------------------------------------------------------------- records
# New cells by kind, fill aside, which the final stage places again
set kinds {}
set listing [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} continue
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
  set name [$inst getName]
  puts $listing $name
  if {[lsearch -exact $new_registers $inst] >= 0} {
    dict incr kinds registers
  } elseif {[string match eco_scan_* $name]} {
    dict incr kinds "scan link buffers"
  } elseif {[string match hold* $name]} {
    dict incr kinds "hold cells"
  } elseif {[string match eco_* $name]} {
    dict incr kinds "gates of the patch"
  } else {
    dict incr kinds "repair buffers and sized copies"
  }
}
close $listing
set out [open $reports/eco_function.rpt w]
puts $out "cells before        $before"
puts $out "cells after         [llength [$block getInsts]] (without fill)"
puts $out "new registers       [llength $new_registers]"
puts $out "cells removed       [llength $removed]"
puts $out "run time            [expr {[clock seconds] - $start_time}] s"
foreach kind {registers "gates of the patch" "scan link buffers" "repair buffers and sized copies" "hold cells"} {
  puts $out [format "added %-30s %d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
foreach item $removed {
  puts $out "removed  [join $item {  }]"
}
foreach inst $new_registers {
  puts $out "added    [$inst getName]  [[$inst getMaster] getName]  [[[$inst findITerm CLK] getNet] getName]"
}
close $out

# The release's chain report with the new and removed registers counted in.
# Its branch order stops short: each new register follows a register of
# its own leaf net, so no chain changes branch, but the branch of each
# register is not traced here.
set in [open $::env(ECO_START_SCAN_REPORT)]
set out [open $reports/scan_chains.rpt w]
while {[gets $in line] >= 0} {
  if {$line eq "branch order"} break
  if {[regexp {^chain +([0-9]+) +flops +([0-9]+) +(.*)$} $line -> chain flops rest]} {
    set counts [expr {[dict exists $chain_counts $chain] ? [dict get $chain_counts $chain] : {}}]
    dict for {clock step} $counts {
      incr flops $step
      if {![regsub "(^|\\s)$clock (\\d+)" $rest "\\1$clock \\2+$step" rest]} {
        error "eco: chain $chain of the release report has no $clock part"
      }
    }
    while {[regexp {(^|\s)([a-z_]+) (\d+)\+(-?\d+)} $rest -> space clock count step]} {
      regsub {(^|\s)([a-z_]+) (\d+)\+(-?\d+)} $rest "$space$clock [expr {$count + $step}]" rest
    }
    set line [format "chain %2d  flops %5d  %s" $chain $flops $rest]
  }
  puts $out $line
}
close $in
close $out

write_db $level_dir/eco.odb
