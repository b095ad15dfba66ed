# ============================================================================
# sdc_view.tcl : timing of a delivered netlist under its SDC view
# ============================================================================
set started [clock milliseconds]

set level  $::env(SDC_VIEW_LEVEL)
set mode   $::env(SDC_VIEW_MODE)
set corner $::env(SDC_VIEW_CORNER)
set out    $::env(SDC_VIEW_OUT)
file mkdir $out

# ---------------------------------------------------------------- libraries
foreach lib $::env(SDC_VIEW_LIBS_$corner) {
  read_liberty $lib
}
if {$::env(SDC_VIEW_BLOCK_LIB) ne ""} {
  read_liberty $::env(SDC_VIEW_BLOCK_LIB)
}

# ---------------------------------------------------------------- netlist
# No LEF is read, so the level links from Liberty alone and its fill, decap
# and tap cells become empty boxes.
read_verilog $::env(SDC_VIEW_NETLIST)
link_design $level

# ---------------------------------------------------------------- parasitics
set spef $::env(SDC_VIEW_SPEF)
if {[file isfile $spef]} {
  read_spef $spef
} else {
  set spef none
}

# ---------------------------------------------------------------- constraints
# Everything the timer says while it reads the view is kept for the judge,
# and an error ends the reading but not the session, so that its reason is
# reported next to the others.
sta::redirect_file_begin $out/read_sdc.rpt
set sdc_error [catch {read_sdc $::env(SDC_VIEW_SDC)} message]
sta::redirect_file_end
if {$sdc_error} {
  set channel [open $out/read_sdc.rpt a]
  puts $channel "read_sdc stopped: [lindex [split $message \n] 0]"
  close $channel
}

check_setup -verbose -unconstrained_endpoints > $out/check_setup.rpt

# ---------------------------------------------------------------- parasitic coverage
# Unloaded outputs, such as unused full-adder carries, and unused input ports
# have no parasitics, so each unannotated driver is listed with the pin
# capacitance and the other ports on its net.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

set source [open $out/annotation.rpt]
set report [read $source]
close $source

set channel [open $out/unannotated.tsv w]
puts $channel "driver\tpin_capacitance\tports"
set unannotated 0
foreach line [split $report \n] {
  if {![regexp {^ +(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set ports 0
  # an input port is not counted among its own loads
  if {$pin eq ""} {
    set pin [get_ports $name]
    set ports -1
  }
  set net [get_nets -quiet -of_objects $pin]
  set capacitance 0
  if {$net ne ""} {
    set capacitance [get_property $net pin_capacitance]
    incr ports [llength [get_ports -quiet -of_objects $net]]
  }
  puts $channel [join [list [get_full_name $pin] $capacitance $ports] \t]
  incr unannotated
}
close $channel

# ---------------------------------------------------------------- endpoints
set every 100000000
set constrained {}
foreach delay {max min} {
  lappend constrained [llength [find_timing_paths -path_delay $delay -group_path_count $every \
    -endpoint_path_count 1]]
}

report_checks -path_delay max -format full_clock_expanded -digits 2 > $out/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 2 > $out/hold.rpt

# ---------------------------------------------------------------- summary
# Written last, so a session that stopped early leaves no summary.
set channel [open $out/summary.rpt w]
puts $channel "level             $level"
puts $channel "mode              $mode"
puts $channel "corner            $corner"
puts $channel "netlist           $::env(SDC_VIEW_NETLIST)"
puts $channel "block_lib         [expr {$::env(SDC_VIEW_BLOCK_LIB) eq "" ? "none" : $::env(SDC_VIEW_BLOCK_LIB)}]"
puts $channel "spef              $spef"
puts $channel "sdc               $::env(SDC_VIEW_SDC)"
puts $channel "time_unit         [sta::unit_scale time]"
puts $channel "leaf_instances    [sta::network_leaf_instance_count]"
puts $channel "registers         [llength [all_registers -edge_triggered]]"
puts $channel "clocks            [llength [all_clocks]]"
puts $channel "sdc_read          [expr {$sdc_error ? "stopped" : "whole"}]"
puts $channel "setup_endpoints   [lindex $constrained 0]"
puts $channel "hold_endpoints    [lindex $constrained 1]"
puts $channel "worst_setup       [sta::worst_slack -max]"
puts $channel "worst_hold        [sta::worst_slack -min]"
puts $channel "unannotated       $unannotated"
puts $channel "elapsed_s         [expr {([clock milliseconds] - $started) / 1000.0}]"
puts $channel "end"
close $channel
