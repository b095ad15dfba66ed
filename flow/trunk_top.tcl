# ============================================================================
# trunk_top.tcl : spine clock trunk, register leaves and AXI tree
# ============================================================================
set block      [ord::get_db_block]
set trunk_cell $::env(TRUNK_BUFFER)
set tap_cell   $::env(CTS_ROOT_BUFFER)
set hop_limit  $::env(TRUNK_HOP)

# ---------------------------------------------------------------- helpers
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
               [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Places a clock buffer on input_net and returns the net that it drives.
proc clock_buffer {cell name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend ::hand_cells $inst
  return $output_net
}

# Repeats a trunk wire from x0 to x1 in hops of at most TRUNK_HOP and
# returns the net that arrives at x1.
proc trunk_hop {name x0 x1 y net} {
  set hops [expr {max(1, int(ceil(abs($x1 - $x0) / $::hop_limit)))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set x [expr {$x0 + ($x1 - $x0) * $hop / double($hops)}]
    set net [clock_buffer $::trunk_cell ${name}_hop$hop $x $y $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# Splits the trunk at the middle of a span of columns down to one buffer at
# each column, so that every column sees the same wire and buffer count.
proc trunk_split {net from columns y} {
  set middle [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
  set name clock_trunk_[llength $::trunk_nets]
  set net [trunk_hop $name $from $middle $y $net]
  set net [clock_buffer $::trunk_cell $name $middle $y $net]
  lappend ::trunk_nets $net
  if {[llength $columns] == 1} {
    dict set ::column_nets $middle $net
    return
  }
  set half [expr {[llength $columns] / 2}]
  trunk_split $net $middle [lrange $columns 0 [expr {$half - 1}]] $y
  trunk_split $net $middle [lrange $columns $half end] $y
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

# Net behind a clock port, past the port buffer if there is one.
proc port_clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

source flow/clock_branch.tcl
clock_branch_setup

set hand_cells {}
set trunk_nets {}
set column_nets {}

# ---------------------------------------------------------------- sinks
set clock_net [port_clock_net clk]
set axi_net   [port_clock_net axi_aclk]

set tile_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}

set columns [lsort -real -unique [lmap iterm $tile_pins {
  format %.3f [lindex [box_centre [$iterm getBBox]] 0]
}]]
set tile_bottom 1e9
set tile_top 0
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  set tile_bottom [expr {min($tile_bottom, [$box yMin] / 1000.0)}]
  set tile_top    [expr {max($tile_top, [$box yMax] / 1000.0)}]
}

# The trunk runs in the rows just below the spine's register region.
set spine_box [lindex [[$block findRegion spine] getBoundaries] 0]
set trunk_y   [expr {[$spine_box yMin] / 1000.0 - 1.62}]
set port_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lassign [box_centre $port_box] port_x port_y
puts "trunk: [llength $tile_pins] tile clock pins in [llength $columns] columns,\
  [llength $register_pins] register and gate pins, trunk at y $trunk_y"

# ---------------------------------------------------------------- trunk
# From the south port up the middle channel to the spine, then split in
# halves down to the eight columns. The root sits just above the ADC
# cluster's hold rows, in the channel.
set root_y   [expr {$tile_bottom + 2.0}]
set root_net [clock_buffer $trunk_cell clock_trunk_root $port_x $root_y $clock_net]
lappend trunk_nets $root_net
set rise [expr {$trunk_y - $root_y}]
set hops [expr {max(1, int(ceil($rise / $hop_limit)))}]
for {set hop 1} {$hop < $hops} {incr hop} {
  set root_net [clock_buffer $trunk_cell clock_trunk_rise$hop $port_x \
    [expr {$root_y + $rise * $hop / double($hops)}] $root_net]
  lappend trunk_nets $root_net
}
trunk_split $root_net $port_x $columns $trunk_y

# ---------------------------------------------------------------- column taps
# Each tile pin gets a tap beside it, and each column one register tap from
# which the branches of that column hang.
set groups {}
set tile_taps {}
foreach column $columns {
  set column_net [dict get $column_nets $column]
  set index [lsearch $columns $column]
  foreach iterm $tile_pins {
    if {abs([lindex [box_centre [$iterm getBBox]] 0] - $column) > 1.0} {
      continue
    }
    set tile [$iterm getInst]
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set tap_y [expr {$pin_y < $trunk_y ? $pin_y + 0.5 : $pin_y - 1.0}]
    $iterm disconnect
    set tap_net [clock_buffer $tap_cell clock_tap_$index[expr {$pin_y < $trunk_y ? "s" : "n"}] \
      $pin_x $tap_y $column_net]
    $iterm connect $tap_net
    dict set tile_taps [$tile getName] $column_net
    dict set groups tile_[$tile getName] [list net $tap_net pins [list $iterm] tile 1 \
      sinks [list "[$tile getName]/clk"]]
  }
  dict set register_taps $index [clock_buffer $tap_cell clock_registers_$index \
    $column [expr {$trunk_y - 0.54}] $column_net]
}

# ---------------------------------------------------------------- branches
# The scan stitch kept each register's branch on its instance. A branch
# root hangs from its column's register tap and feeds a clock gate, or the
# free registers of one band in that column.
proc group_name {branch} {
  string map {/ _ \\ {} [ {} ] {} . _} $branch
}

set latches {}
foreach iterm $register_pins {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match DLL* $master]} {
    lappend latches $iterm
    continue
  }
  if {[string match ICG* $master]} {
    set branch gate/[$inst getName]
    lassign [box_centre [$inst getBBox]] x y
    set index [branch_column $x]
  } else {
    set branch [kept_branch $iterm]
    set index [lindex [split $branch /] 1]
  }
  set group [group_name $branch]
  if {![dict exists $groups $group]} {
    set net [clock_buffer $tap_cell clock_$group [lindex $columns $index] \
      [expr {$trunk_y - 1.08}] [dict get $register_taps $index]]
    dict set groups $group [list net $net pins {} tile 0 column $index sinks {}]
  }
  $iterm disconnect
  $iterm connect [dict get $groups $group net]
  dict with groups $group {
    lappend pins $iterm
    if {[string match ICG* $master]} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal] && ![string match DLL* [[[$gated getInst] getMaster] getName]]} {
          lappend sinks "[[$gated getInst] getName]/[[$gated getMTerm] getName]"
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Lockup latches are clocked with the register that feeds them: the trunk
# ahead of a tile's tap, or the root of the source's branch. On the tap
# itself a latch shared the tile pin's load, and its clock slew reached
# 92 ps at TT against the limit of 60.
foreach iterm $latches {
  set branch [kept_branch $iterm]
  $iterm disconnect
  if {[string match tile/* $branch]} {
    $iterm connect [dict get $tile_taps [string range $branch 5 end]]
  } elseif {[dict exists $groups [group_name $branch]]} {
    $iterm connect [dict get $groups [group_name $branch] net]
  } else {
    $iterm connect [dict get $register_taps [lindex [split $branch /] 1]]
  }
}

# ---------------------------------------------------------------- axi_aclk
# axi_aclk runs through a copy of the trunk path that clk takes to column 0,
# with the same buffers at the same spacing, out along the spine and back.
# Its branch then matches the west block's clk branch at every corner, not
# only at the corner that the pads are balanced at.
set axi_port_box [[lindex [[$block findBTerm axi_aclk] getBPins] 0] getBBox]
lassign [box_centre $axi_port_box] axi_x axi_y
set axi_pins [lmap iterm [$axi_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set iterm
}]
set path_net [dict get $column_nets [lindex $columns 0]]
set spacings {}
while {[$path_net getFirstOutput] ne "NULL"} {
  set driver [[$path_net getFirstOutput] getInst]
  if {![string match clock_trunk* [$driver getName]]} {
    break
  }
  set input_net [[$driver findITerm A] getNet]
  set source [$input_net getFirstOutput]
  lassign [box_centre [$driver getBBox]] x1 y1
  if {$source eq "NULL"} {
    lassign [list $port_x $port_y] x0 y0
  } else {
    lassign [box_centre [[$source getInst] getBBox]] x0 y0
  }
  set spacings [linsert $spacings 0 [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set path_net $input_net
}
set spine_top [expr {[$spine_box yMax] / 1000.0}]
set x0 [expr {[[$block findRegion west] getBoundaries] ne "" ?
  [[lindex [[$block findRegion west] getBoundaries] 0] xMax] / 1000.0 + 1.0 : $axi_x + 3.0}]
set total [tcl::mathop::+ {*}$spacings]
set travelled 0.0
set copy_net $axi_net
set hop 0
foreach spacing $spacings {
  set travelled [expr {$travelled + $spacing}]
  if {$travelled <= $total / 2} {
    set along $travelled
    set y [expr {$spine_top + 1.08}]
  } else {
    set along [expr {$total - $travelled}]
    set y [expr {$spine_top + 2.16}]
  }
  set copy_net [clock_buffer $trunk_cell clock_trunk_axi[incr hop] [expr {$x0 + $along}] $y $copy_net]
  lappend trunk_nets $copy_net
}
puts "axi_aclk: $hop trunk buffers over [format %.1f $total] um"

set axi_tap [clock_buffer $tap_cell clock_registers_axi [expr {$x0 + 1.0}] [expr {$spine_top + 1.08}] $copy_net]
set axi_root [clock_buffer $tap_cell clock_axi [expr {$x0 + 1.0}] [expr {$spine_top + 1.62}] $axi_tap]
set axi_sinks {}
foreach iterm $axi_pins {
  $iterm disconnect
  $iterm connect $axi_root
  set inst [$iterm getInst]
  if {![string match DLL* [[$inst getMaster] getName]]} {
    lappend axi_sinks "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
dict set groups axi [list net $axi_root pins $axi_pins tile 0 column -1 sinks $axi_sinks]

# ---------------------------------------------------------------- gates to their registers
# The placer leaves a gate beside its enable logic, up to 200 um from the far
# end of its registers along the spine, and that gate's leaf tree then sets
# the latest arrival of the whole block. Each gate moves to the middle of its
# registers, which shortens its leaf tree.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
}

# ---------------------------------------------------------------- trunk wires
# Double width and spacing on M6 and M7, which the global route keeps.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# ---------------------------------------------------------------- leaves
# The gates' outputs are listed too, or their registers get no tree.
set leaf_nets {}
dict for {group info} $groups {
  if {![dict get $info tile]} {
    set gate 0
    foreach iterm [dict get $info pins] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate 1
        lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
      }
    }
    if {!$gate} {
      lappend leaf_nets [[dict get $info net] getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set name [[[$inst findITerm GCLK] getNet] getName]
    if {[lsearch -exact $leaf_nets $name] < 0} {
      lappend leaf_nets $name
    }
  }
}
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $tap_cell -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none


# ---------------------------------------------------------------- balance
# Every group is delayed to the latest tile, in pad buffers on its own root.
source flow/clock_groups.tcl
read_insertion [lindex $::env(MACRO_LIBS_SS) 0]

foreach group [dict keys $groups] {
  if {![dict get $groups $group tile]} {
    dict set groups $group sinks [lmap name [dict get $groups $group sinks] {
      if {[llength [get_pins -quiet $name]] == 0} continue
      set name
    }]
  }
}

# The groups are judged on global routes, since the estimate from placement
# put some spine registers 90 ps after the tiles once routed. Routing takes
# seconds, so every round routes again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
set_net_routing -layers M6-M7 [get_nets clock_trunk*]

# A pad's delay depends on what it drives, so each group's own step is read
# back from the round that padded it. The first round plans with a step half
# as long again as CLOCK_PAD_STEP, so that no group overshoots.
set trunk_report [open $::env(LEVEL_DIR)/reports/cts_trunk.rpt w]
set steps {}
set added {}
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
  source flow/tree_timing.tcl
  global_route
  estimate_parasitics -global_routing
  set latencies {}
  dict for {group info} $groups {
    dict set latencies $group [group_latency $info]
    if {[dict exists $added $group] && [dict get $added $group] > 0} {
      set gained [expr {[dict get $latencies $group] - [dict get $previous $group]}]
      dict set steps $group [expr {max(10.0, $gained / [dict get $added $group])}]
    }
  }
  # The target is the latest tile. A top group that is later still, such as
  # a source select spread along the spine, is left late, since padding every
  # other group to it would raise the whole block's insertion.
  if {$round == 1} {
    set target 0.0
    dict for {group info} $groups {
      if {[dict get $info tile]} {
        set target [expr {max($target, [dict get $latencies $group])}]
      }
    }
  }
  puts $trunk_report "round $round: target [format %.1f $target] ps"
  dict for {group latency} $latencies {
    set step [expr {[dict exists $steps $group] ? [dict get $steps $group] : 1.5 * $::env(CLOCK_PAD_STEP)}]
    puts $trunk_report [format "  %-44s %5d sinks %7.1f ps  step %5.1f" $group \
      [llength [dict get $groups $group sinks]] $latency $step]
  }
  if {$round == $rounds} {
    break
  }

  # Whole steps until the last round, which rounds to the nearest.
  set previous $latencies
  set added {}
  dict for {group info} $groups {
    set step [expr {[dict exists $steps $group] ? [dict get $steps $group] : 1.5 * $::env(CLOCK_PAD_STEP)}]
    set deficit [expr {$target - [dict get $latencies $group]}]
    set count [expr {int($round < $rounds - 1 ? floor($deficit / $step) : round($deficit / $step))}]
    if {$count > 0} {
      delay_net [dict get $info net] $count
      dict set added $group $count
    }
  }
  detailed_placement
}

# ---------------------------------------------------------------- trim
# Pads come in steps of about CLOCK_PAD_STEP. What is left of each group's
# error is trimmed by the drive of its root cell, which moves its delay by a
# few picoseconds.
set trim_cells $::env(CLOCK_TRIM_BUFFERS)
dict for {group info} $groups {
  set root [[[dict get $info net] getFirstOutput] getInst]
  set best_master [[$root getMaster] getName]
  set best_error [expr {abs($target - [group_latency $info])}]
  if {$best_error < 2.0} {
    continue
  }
  set slew_limit [expr {max($::env(CTS_MAX_SLEW), [output_slew $root])}]
  foreach cell $trim_cells {
    $root swapMaster [[ord::get_db] findMaster $cell]
    set error [expr {abs($target - [group_latency $info])}]
    if {$error < $best_error - 0.5 && [output_slew $root] <= $slew_limit} {
      set best_error $error
      set best_master $cell
    }
  }
  $root swapMaster [[ord::get_db] findMaster $best_master]
}
detailed_placement
source flow/tree_timing.tcl
global_route
estimate_parasitics -global_routing
puts $trunk_report "trimmed: target [format %.1f $target] ps"
dict for {group info} $groups {
  set root [[[dict get $info net] getFirstOutput] getInst]
  puts $trunk_report [format "  %-44s %5d sinks %7.1f ps  %s" $group \
    [llength [dict get $info sinks]] [group_latency $info] [[$root getMaster] getName]]
}
close $trunk_report

# ---------------------------------------------------------------- port buffers
# Every port keeps its buffer through the repairs. On the ADC inputs the
# buffer is also part of the hold delay.
set_opt_config {*}$::env(PORT_BUFFER_OPTIONS)

# ---------------------------------------------------------------- room for hold cells
# The ADC inputs count from the mean register arrival, so the 5% derates on
# some 600 ps of clock leave each of them about 30 ps short of hold at SS.
# Their hold cells join the exclusive ADC cluster, which grows by
# ADC_HOLD_ROWS rows into the strip above it to take them.
set adc_box [lindex [[$block findRegion adc] getBoundaries] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set hold_box [list [$adc_box xMin] [$adc_box yMax] [$adc_box xMax] \
  [expr {[$adc_box yMax] + $::env(ADC_HOLD_ROWS) * $row_height}]]
odb::dbBox_create [$block findRegion adc] {*}$hold_box

lassign $hold_box hold_x1 hold_y1 hold_x2 hold_y2
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$x2 <= $hold_x1 || $x1 >= $hold_x2 || $y2 <= $hold_y1 || $y1 >= $hold_y2} {
    continue
  }
  set pieces [list [list $x1 $y1 $x2 $hold_y1] [list $x1 $hold_y2 $x2 $y2] \
    [list $x1 [expr {max($y1, $hold_y1)}] $hold_x1 [expr {min($y2, $hold_y2)}]] \
    [list $hold_x2 [expr {max($y1, $hold_y1)}] $x2 [expr {min($y2, $hold_y2)}]]]
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    lassign $piece px1 py1 px2 py2
    if {$px2 > $px1 && $py2 > $py1} {
      [odb::dbBlockage_create $block {*}$piece] setSoft
    }
  }
}
detailed_placement

# ---------------------------------------------------------------- keep the tree
# Later repairs leave every clock buffer as balanced here.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
