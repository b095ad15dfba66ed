# ============================================================================
# liberty_view.tcl : port timing of a netlist or of its model
# ============================================================================
set started [clock milliseconds]

set side   $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_OUT)
file mkdir $out

# ---------------------------------------------------------------- libraries
foreach lib [concat $::env(VIEW_CELL_LIBS) $::env(VIEW_MODELS)] {
  read_liberty $lib
}

# ---------------------------------------------------------------- netlist
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# ---------------------------------------------------------------- parasitics
set spef $::env(VIEW_SPEF)
if {$spef ne ""} {
  read_spef $spef
}

# ---------------------------------------------------------------- constraints
read_sdc $::env(VIEW_SDC)
check_setup -verbose > $out/check_setup.rpt

# ---------------------------------------------------------------- ports
# Worst slack through each port, and the early and late data arrival at each
# output, which is its clock-to-output time since every launch edge is at 0.
proc value {object property} {
  set text [get_property $object $property]
  if {$text eq "" || abs($text) > 1e20} {
    return none
  }
  return $text
}

set channel [open $out/ports.tsv w]
puts $channel "port\tdirection\tsetup\thold\tarrival_max\tarrival_min"
set port_rows 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set late none
  set early none
  if {$direction eq "output"} {
    set rise [value $port arrival_max_rise]
    set fall [value $port arrival_max_fall]
    set late [expr {"none" in [list $rise $fall] ? "none" : max($rise, $fall)}]
    set rise [value $port arrival_min_rise]
    set fall [value $port arrival_min_fall]
    set early [expr {"none" in [list $rise $fall] ? "none" : min($rise, $fall)}]
  }
  puts $channel [join [list [get_full_name $port] $direction \
    [value $port slack_max] [value $port slack_min] $late $early] \t]
  incr port_rows
}
close $channel

# ---------------------------------------------------------------- reference pins
# Rising clock arrival at every register pin that a port budget counts from.
set source [open $::env(VIEW_SDC)]
set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]]]
close $source

set channel [open $out/reference_pins.tsv w]
puts $channel "pin\tearly\tlate"
set reference_rows 0
foreach words $names {
  regexp {\{([^\}]+)\}} $words -> name
  set pin [get_pins $name]
  puts $channel [join [list $name [value $pin arrival_min_rise] [value $pin arrival_max_rise]] \t]
  incr reference_rows
}
close $channel

# ---------------------------------------------------------------- summary
# Written last, so a session that stopped early leaves no summary.
set channel [open $out/summary.rpt w]
puts $channel "side              $side"
puts $channel "corner            $corner"
puts $channel "time_unit         [sta::unit_scale time]"
puts $channel "leaf_instances    [sta::network_leaf_instance_count]"
puts $channel "parasitics        [expr {$spef eq "" ? "none" : $spef}]"
puts $channel "port_rows         $port_rows"
puts $channel "reference_rows    $reference_rows"
puts $channel "elapsed_s         [expr {([clock milliseconds] - $started) / 1000.0}]"
puts $channel "end"
close $channel
