# ============================================================================
# trunk_top.tcl : spine clock trunk, register leaves and AXI tree
# ============================================================================
set block      [ord::get_db_block]
set trunk_cell $::env(TRUNK_BUFFER)
set tap_cell   $::env(CTS_ROOT_BUFFER)
set pad_cell   $::env(CLOCK_PAD_BUFFER)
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
# Each tile pin gets a tap beside it. The top's registers hang from a branch
# of their own, which carries the delay that matches the tile's insertion.
set groups {}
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
    dict set groups tile_[$tile getName] [list net $tap_net pins [list $iterm] tile 1]
  }
  dict set branch_nets $index [clock_buffer $tap_cell clock_registers_$index \
    $column [expr {$trunk_y - 0.54}] $column_net]
}

# ---------------------------------------------------------------- register groups
# Registers and gates join the nearest column, in one group for each band
# (south strip, spine with the west block, north strip) and kind, so that
# each group can be delayed on its own.
foreach iterm $register_pins {
  set inst [$iterm getInst]
  lassign [box_centre [$inst getBBox]] x y
  set index [lsearch $columns [nearest $x $columns]]
  set band [expr {$y < $tile_bottom ? "south" : ($y > $tile_top ? "north" : "spine")}]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "flop"}]
  set group ${band}_${kind}_$index
  if {![dict exists $groups $group]} {
    set column [lindex $columns $index]
    set net [clock_buffer $tap_cell clock_$group $column [expr {$trunk_y - 1.08}] \
      [dict get $branch_nets $index]]
    dict set groups $group [list net $net pins {} tile 0 column $index]
  }
  $iterm disconnect
  $iterm connect [dict get $groups $group net]
  dict set groups $group pins [concat [dict get $groups $group pins] [list $iterm]]
}

# axi_aclk has its own tree in the west block, from a root beside its port.
set axi_port_box [[lindex [[$block findBTerm axi_aclk] getBPins] 0] getBBox]
lassign [box_centre $axi_port_box] axi_x axi_y
set axi_pins [lmap iterm [$axi_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set iterm
}]
set axi_root [clock_buffer $tap_cell clock_axi_root [expr {$axi_x + 3.0}] $axi_y $axi_net]
foreach iterm $axi_pins {
  $iterm disconnect
  $iterm connect $axi_root
}
dict set groups axi [list net $axi_root pins $axi_pins tile 0 column -1]

# ---------------------------------------------------------------- trunk wires
# Double width and spacing on M6 and M7, which the global route keeps.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# ---------------------------------------------------------------- sinks to balance
# Gate groups are judged by the registers behind their gates, tile groups by
# the pin's arrival and the insertion delay of the tile's timing view.
dict for {group info} $groups {
  set sinks {}
  foreach iterm [dict get $info pins] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  dict set groups $group sinks $sinks
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set group ""
  dict for {name info} $groups {
    foreach iterm [dict get $info pins] {
      if {[$iterm getInst] eq $inst} {
        set group $name
      }
    }
  }
  set gated {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$group ne ""} {
    dict set groups $group sinks [concat [dict get $groups $group sinks] $gated]
  }
}

# ---------------------------------------------------------------- leaves
# The gates' outputs are listed too, or their registers get no tree.
set leaf_nets {}
dict for {group info} $groups {
  if {![dict get $info tile]} {
    lappend leaf_nets [[dict get $info net] getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $tap_cell -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none


# ---------------------------------------------------------------- balance
# Every group is delayed to the latest one, which is normally a tile's
# registers. Delay shared by a column's register groups goes on its branch,
# the rest on each group's own root, in pad buffers of about one step.
set file [open [lindex $::env(MACRO_LIBS_SS) 0]]
set text [read $file]
close $file
regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} \
  $text -> template values
regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"}] \
  $text -> slews
set insertion_slews  [split $slews ,]
set insertion_values [split $values ,]

proc insertion_delay {slew} {
  set slews $::insertion_slews
  set values $::insertion_values
  for {set index 1} {$index < [llength $slews] - 1} {incr index} {
    if {$slew < [lindex $slews $index]} {
      break
    }
  }
  set s0 [lindex $slews [expr {$index - 1}]]
  set s1 [lindex $slews $index]
  set v0 [lindex $values [expr {$index - 1}]]
  set v1 [lindex $values $index]
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

proc group_latency {info} {
  set total 0.0
  set count 0
  foreach name [dict get $info sinks] {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {[dict get $info tile]} {
      set arrival [expr {$arrival + [insertion_delay [get_property $pin slew_max_rise]]}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc delay_net {net count} {
  set driver [[$net getFirstOutput] getInst]
  lassign [box_centre [$driver getBBox]] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell $::pad_cell -net [$net getName] -location [list $x $y] \
      -buffer_name clock_pad -net_name clock_pad
  }
}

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

set step $::env(CLOCK_PAD_STEP)
set trunk_report [open $::env(LEVEL_DIR)/reports/cts_trunk.rpt w]
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  source flow/tree_timing.tcl
  global_route
  estimate_parasitics -global_routing
  set latencies {}
  dict for {group info} $groups {
    dict set latencies $group [group_latency $info]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $latencies]]
  }
  puts $trunk_report "round $round: target [format %.1f $target] ps"
  dict for {group latency} $latencies {
    puts $trunk_report [format "  %-24s %5d sinks %7.1f ps" $group \
      [llength [dict get $groups $group sinks]] $latency]
  }
  if {$round == $rounds} {
    break
  }

  # Whole steps only until the last round, so that no group overshoots.
  set rounding [expr {$round < $rounds - 1 ? "floor" : "round"}]
  dict for {index branch} $branch_nets {
    set shared 1e9
    dict for {group info} $groups {
      if {![dict get $info tile] && [dict get $info column] == $index} {
        set shared [expr {min($shared, $target - [dict get $latencies $group])}]
      }
    }
    set count [expr {$shared < 1e9 ? int([tcl::mathfunc::$rounding [expr {$shared / $step}]]) : 0}]
    if {$count > 0} {
      delay_net $branch $count
      dict for {group info} $groups {
        if {![dict get $info tile] && [dict get $info column] == $index} {
          dict set latencies $group [expr {[dict get $latencies $group] + $count * $step}]
        }
      }
    }
  }
  dict for {group info} $groups {
    set deficit [expr {$target - [dict get $latencies $group]}]
    set count [expr {int([tcl::mathfunc::$rounding [expr {$deficit / $step}]])}]
    if {$count > 0} {
      delay_net [dict get $info net] $count
    }
  }
  detailed_placement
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
