# ============================================================================
# hold_cells.tcl : hold cells of a stage and the paths they serve
# ============================================================================
set database $::env(HOLD_DB)
set stage    $::env(HOLD_STAGE)
set table    $::env(HOLD_TABLE)
set partial  $table.partial
file delete -force $table $partial

set corners $::env(REPAIR_CORNERS)
source flow/load.tcl

# ---------------------------------------------------------------- database
# A DEF stands in for a database where the layout has been passed on as one.
set reader [expr {[file extension $database] eq ".def" ? "read_def" : "read_db"}]
if {![file readable $database]} {
  error "hold_cells: cannot read $database"
}
if {[catch {$reader $database} message]} {
  error "hold_cells: cannot read $database: $message"
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- hold cells
# The repair names each of its hold buffers holdN, and the name stays when a
# later repair resizes the buffer.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_cells [$inst getName] $inst
  }
}
if {[dict size $hold_cells] == 0} {
  error "hold_cells: no hold cell (holdN) in $database"
}
puts "hold_cells: [dict size $hold_cells] hold cells in $database"

# ---------------------------------------------------------------- chains
# A chain is a hold cell whose input no hold cell drives, with every hold
# cell behind it.
proc chain_root {name} {
  while {1} {
    set net [[[dict get $::hold_cells $name] findITerm A] getNet]
    if {$net eq "NULL"} {
      return $name
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![dict exists $::hold_cells [[$output getInst] getName]]} {
      return $name
    }
    set name [[$output getInst] getName]
  }
}

set chains {}
dict for {name inst} $hold_cells {
  dict lappend chains [chain_root $name] $name
}

# ---------------------------------------------------------------- timing as the repair saw it
# Scan enable is left free, as in the repairs, so that the shift paths
# through the scan inputs are timed beside the functional ones. A routed
# stage reads its extraction before the constraints, as the final repair
# does, so that the port budgets count from the register that sign-off takes
# as nearest the mean clock arrival.
set tree_constraints {
  source flow/tree_timing.tcl
  unset_case_analysis [get_ports scan_en]
}

# The tree stage timed its repair on the trunk's global routes of that
# session, which a new session lacks, so its slacks here are only near the
# stage's own. The global-route stage also takes its level's net settings,
# with the input hold guard that its repair worked to.
switch $stage {
  cts {
    eval $tree_constraints
    estimate_parasitics -placement
  }
  grt {
    eval $tree_constraints
    if {[info exists ::env(GRT_NETS_SCRIPT)] && $::env(GRT_NETS_SCRIPT) ne ""} {
      source $::env(GRT_NETS_SCRIPT)
    }
    estimate_parasitics -global_routing
  }
  final {
    read_spef [file dirname $database]/extraction/parasitics/SS.spef
    eval $tree_constraints
  }
  default {
    # A routed stage is timed on sign-off's extraction of its DEF, which the
    # final repair read (one set of wire values serves every corner).
    set extraction [file dirname $database]/sx_$stage/parasitics/SS.spef
    if {![file exists $extraction]} {
      error "hold_cells: no sign-off extraction $extraction of stage $stage"
    }
    read_spef $extraction
    eval $tree_constraints
  }
}

# ---------------------------------------------------------------- path facts
# Each pin on the path that a scan link passes is kept: a scan input of a
# flop, a tile's scan pins or ports, and the lockup latches between clocks.
proc scan_pins {path} {
  set found {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {(^|/)(SI|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} $name]
        || [string match scan_lockup_* $name]} {
      lappend found $name
    }
  }
  return [expr {[llength $found] ? [join [lsort -unique $found] ,] : "-"}]
}

# Delay of all hold cells on the path, from each one's input to its output.
proc hold_delay {path} {
  set total 0.0
  set input ""
  foreach point [get_property $path points] {
    lassign [split [get_full_name [get_property $point pin]] /] inst pin
    if {![dict exists $::hold_cells $inst]} {
      continue
    }
    if {$pin eq "A"} {
      set input [get_property $point arrival]
    } elseif {$input ne ""} {
      set total [expr {$total + [get_property $point arrival] - $input}]
      set input ""
    }
  }
  return $total
}

proc worst_path {pin corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -through $pin -scenes $corner \
                  -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc instance_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] < 2} {
    return NULL
  }
  $::block findInst [join [lrange $parts 0 end-1] /]
}

proc master_of {pin_name} {
  set inst [instance_of $pin_name]
  expr {$inst eq "NULL" ? "port" : [[$inst getMaster] getName]}
}

# Branch of the clock tree above a register or tile: the first cell named
# clock_* by the tree script, past leaf buffers, pad buffers and gates.
proc clock_group {pin_name} {
  set inst [instance_of $pin_name]
  if {$inst eq "NULL"} {
    return port
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^clock_(.*)$} $name -> group] && ![string match pad* $group]} {
      return $group
    }
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  return -
}

# ---------------------------------------------------------------- worst hold path of each chain
set columns {cell master area_um2 x_um y_um chain chain_cells startpoint start_master
  start_group launch_pin endpoint end_master end_group start_clock end_clock corner slack_ps
  launch_ps arrival_ps required_ps scan_pins}
foreach corner $corners {
  lappend columns slack_$corner hold_delay_$corner
}
set channel [open $partial w]
puts $channel [join $columns \t]

set unconstrained 0
dict for {root members} $chains {
  set pin [get_pins $root/A]
  set worst ""
  set worst_corner ""
  set by_corner {}
  foreach corner $corners {
    set path [worst_path $pin $corner]
    if {$path eq ""} {
      lappend by_corner - -
      continue
    }
    lappend by_corner [format %.1f [get_property $path slack]] [format %.1f [hold_delay $path]]
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
      set worst_corner $corner
    }
  }

  if {$worst eq ""} {
    incr unconstrained
    set fields [lrepeat 15 -]
  } else {
    set points [get_property $worst points]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set fields [list $start [master_of $start] [clock_group $start] \
      [get_full_name [get_property [lindex $points 0] pin]] \
      $end [master_of $end] [clock_group $end] \
      [get_name [get_property $worst startpoint_clock]] \
      [get_name [get_property $worst endpoint_clock]] $worst_corner \
      [format %.1f [get_property $worst slack]] \
      [format %.1f [get_property [lindex $points 0] arrival]] \
      [format %.1f [get_property $worst arrival]] \
      [format %.1f [get_property $worst required]] [scan_pins $worst]]
  }

  foreach name $members {
    set inst [dict get $hold_cells $name]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    puts $channel [join [concat [list $name [$master getName] [format %.4f $area] \
      [format %.2f [ord::dbu_to_microns [$box xMin]]] [format %.2f [ord::dbu_to_microns [$box yMin]]] \
      $root [llength $members]] $fields $by_corner] \t]
  }
}
close $channel

file rename -force $partial $table
puts "hold_cells: [dict size $chains] chains, $unconstrained without a timed path, written to $table"
