# ============================================================================
# idle_power.tcl : standard-cell power of the routed top from activity
# ============================================================================
set started [clock milliseconds]

set report $::env(IDLE_REPORT)
set partial $report.partial
file delete -force $report $partial

# ---------------------------------------------------------------- libraries
foreach lib $::env(LIBS_TT) {
  read_liberty $lib
}

# ---------------------------------------------------------------- netlists
# No LEF is read, so each tile stays a hierarchical instance for read_spef
# -path. Fill, decap and tap cells become empty boxes with no power.
read_verilog $::env(IDLE_TILE_NETLIST)
read_verilog $::env(IDLE_TOP_NETLIST)
link_design ddc_top

set tiles [get_cells -filter "ref_name == ddc_tile" *]

# ---------------------------------------------------------------- parasitics
read_spef $::env(IDLE_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(IDLE_TILE_SPEF)
}

# ---------------------------------------------------------------- constraints
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- activity
read_vcd -scope $::env(IDLE_SCOPE) -begin_time $::env(IDLE_BEGIN) -end_time $::env(IDLE_END) \
  $::env(IDLE_VCD)

# ---------------------------------------------------------------- report
set channel [open $partial w]
puts $channel "case              $::env(IDLE_CASE)"
puts $channel "run               $::env(IDLE_RUN)"
puts $channel "top_netlist       $::env(IDLE_TOP_NETLIST)"
puts $channel "tile_netlist      $::env(IDLE_TILE_NETLIST)"
puts $channel "vcd               $::env(IDLE_VCD)"
puts $channel "cycles            $::env(IDLE_CYCLES)"
if {[info exists ::env(IDLE_STOPPED_FROM)]} {
  puts $channel "stopped_from      $::env(IDLE_STOPPED_FROM)"
}
if {[info exists ::env(IDLE_STOPPED_TILES)]} {
  puts $channel "stopped_tiles     $::env(IDLE_STOPPED_TILES)"
}
puts $channel "window            $::env(IDLE_BEGIN) $::env(IDLE_END)"
puts $channel "vcd_unit_s        $::env(IDLE_VCD_UNIT)"
puts $channel "leaf_instances    [sta::network_leaf_instance_count]"
puts $channel "tiles             [llength $tiles]"
foreach clock [all_clocks] {
  puts $channel "clock_period      [get_name $clock] [get_property $clock period]"
}
puts $channel "time_unit         [sta::unit_scale time]"
puts $channel "== activity"
close $channel

report_activity_annotation >> $partial

set channel [open $partial a]
puts $channel "== power"
close $channel

report_power -digits 6 >> $partial

# Each tile's power, summed over its leaf cells
set scene [sta::cmd_scene]
foreach tile $tiles {
  set tile_power([get_full_name $tile]) 0.0
}
foreach leaf [get_cells -hierarchical *] {
  set name [get_full_name $leaf]
  set cut [string first / $name]
  if {$cut < 0} continue
  set owner [string range $name 0 [expr {$cut - 1}]]
  if {[info exists tile_power($owner)]} {
    set tile_power($owner) [expr {$tile_power($owner) + [lindex [sta::instance_power $leaf $scene] 3]}]
  }
}
set channel [open $partial a]
puts $channel "== tiles"
foreach tile [lsort -dictionary [array names tile_power]] {
  puts $channel [format "%-20s %.6e" $tile $tile_power($tile)]
}
close $channel

# Written last, so a session that stopped early leaves no report.
set channel [open $partial a]
puts $channel "elapsed_s         [expr {([clock milliseconds] - $started) / 1000.0}]"
puts $channel "end"
close $channel
file rename -force $partial $report
