# ============================================================================
# flat_timing.tcl : flat timing of the routed top and tiles
# ============================================================================
set started [clock milliseconds]

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set out    $::env(FLAT_OUT)
file mkdir $out

# ---------------------------------------------------------------- libraries
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}

# ---------------------------------------------------------------- netlists
# No LEF is read, so the design links from Liberty alone and keeps each tile
# as a hierarchical instance, which read_spef -path needs. Fill, decap and tap
# cells then become empty boxes.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ddc_top

set tiles [get_cells -filter "ref_name == ddc_tile" *]

# ---------------------------------------------------------------- parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# ---------------------------------------------------------------- constraints
# The SDC counts port budgets from the mean register arrival only once the
# tree is marked as built. In the flat design that mean includes the tiles'
# registers.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

check_setup -verbose > $out/check_setup.rpt

# ---------------------------------------------------------------- parasitic coverage
# Unloaded nets, such as unused full-adder carries and unread inputs, have no
# parasitics, so each unannotated driver is listed with the pin capacitance
# and the output ports on its net, both counted across the hierarchy.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

set source [open $out/annotation.rpt]
set report [read $source]
close $source

set channel [open $out/unannotated.tsv w]
puts $channel "driver\tpin_capacitance\tports"
set unannotated 0
foreach line [split $report \n] {
  if {![regexp {^ +(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -of_objects $driver]
  puts $channel [join [list [get_full_name $driver] [get_property $net pin_capacitance] \
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]] \t]
  incr unannotated
}
close $channel

# ---------------------------------------------------------------- paths
proc write_paths {file ends} {
  set channel [open $file w]
  puts $channel "startpoint\tendpoint\tlaunch_clock\tcapture_clock\tslack"
  foreach end $ends {
    puts $channel [join [list \
      [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] \
      [get_name [get_property $end startpoint_clock]] \
      [get_name [get_property $end endpoint_clock]] \
      [get_property $end slack]] \t]
  }
  close $channel
  return [llength $ends]
}

# Worst path to every endpoint, and separately the worst through any tile pin.
set every 100000000
set tile_pins [get_pins -of_objects $tiles]

foreach {check delay} {setup max hold min} {
  set rows($check) [write_paths $out/${check}_endpoints.tsv \
    [find_timing_paths -path_delay $delay -group_path_count $every -endpoint_path_count 1]]
  set rows(${check}_boundary) [write_paths $out/${check}_boundary.tsv \
    [find_timing_paths -path_delay $delay -through $tile_pins -group_path_count $every -endpoint_path_count 1]]
}

# ---------------------------------------------------------------- clock arrivals
# Early and late arrival of the rising edge at every register and at each
# tile's clock pin.
set channel [open $out/clock_pins.tsv w]
puts $channel "pin\tkind\tclock\tearly\tlate"
set clock_rows 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
  puts $channel [join [list [get_full_name $pin] register $clocks \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  incr clock_rows
}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_name $pin] ne "clk"} continue
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    puts $channel [join [list [get_full_name $pin] tile_pin $clocks \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    incr clock_rows
  }
}
close $channel

# ---------------------------------------------------------------- summary
# Written last, so a session that stopped early leaves no summary.
set channel [open $out/summary.rpt w]
puts $channel "corner            $corner"
puts $channel "mode              $mode"
puts $channel "top_netlist       $::env(FLAT_TOP_NETLIST)"
puts $channel "tile_netlist      $::env(FLAT_TILE_NETLIST)"
puts $channel "top_spef          $::env(FLAT_TOP_SPEF)"
puts $channel "tile_spef         $::env(FLAT_TILE_SPEF)"
puts $channel "time_unit         [sta::unit_scale time]"
puts $channel "leaf_instances    [sta::network_leaf_instance_count]"
foreach tile $tiles {
  puts $channel "tile              [get_full_name $tile]"
}
foreach clock [all_clocks] {
  puts $channel "clock_period      [get_name $clock] [get_property $clock period]"
}
puts $channel "worst_setup       [sta::worst_slack -max]"
puts $channel "worst_hold        [sta::worst_slack -min]"
puts $channel "tns_setup         [sta::total_negative_slack -max]"
puts $channel "tns_hold          [sta::total_negative_slack -min]"
puts $channel "unannotated       $unannotated"
foreach name [lsort [array names rows]] {
  puts $channel "rows              $name $rows($name)"
}
puts $channel "rows              clock_pins $clock_rows"
puts $channel "elapsed_s         [expr {([clock milliseconds] - $started) / 1000.0}]"
puts $channel "end"
close $channel
