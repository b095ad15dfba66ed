# ============================================================================
# eco_clock.tcl : clock group balance on the routed top
# ============================================================================
# The tree stage balances the groups on global routes, whose estimate of a
# group's arrival lies 34 to 78 ps above extraction, depending on the length
# of its leaf wires, so that groups ended up to 45 ps apart. Here every group
# is brought to the tiles' mean arrival on extracted wires, by pads added or
# taken out at its root and by the drive of its root or a pad. One corner is
# loaded, as in sign-off.
set corners [lindex $::env(REPAIR_CORNERS) 0]
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/route.odb
set block [ord::get_db_block]

if {$::env(CLOCK_TRIM_BUFFERS) ne ""} {
  source flow/tree_timing.tcl
  source flow/clock_groups.tcl
  read_insertion [lindex $::env(MACRO_LIBS_SS) 0]

  # ---------------------------------------------------------------- helpers
  # Clock cells were kept from the repairs, so each one that changes is freed
  # first, and its nets are wired again.
  proc free {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch 0
        lappend ::touched [[$iterm getNet] getName]
      }
    }
  }

  proc reroute {name} {
    set block [ord::get_db_block]
    detailed_placement
    foreach net_name [lsort -unique $::touched] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::reports/clock_${name}_drc.rpt \
      -verbose 1
    foreach net_name [lsort -unique $::touched] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        $net setDoNotTouch 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
          [$driver getInst] setDoNotTouch 1
        }
      }
    }
    set ::touched {}
  }

  proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::level_dir/clock.spef
    read_spef $::level_dir/clock.spef
  }

  # Each group's aim: the tiles' mean, moved by any offset that the level
  # gives a group (CLOCK_GROUP_OFFSETS, pattern=ps).
  proc aim {group} {
    set aim $::target
    foreach item $::env(CLOCK_GROUP_OFFSETS) {
      lassign [split $item =] pattern offset
      if {[string match $pattern $group]} {
        set aim [expr {$aim + $offset}]
      }
    }
    return $aim
  }

  # ---------------------------------------------------------------- extracted arrivals
  extract
  set groups [tree_groups]
  set before {}
  set tiles {}
  dict for {group info} $groups {
    dict set before $group [group_latency $info]
    if {[dict get $info tile]} {
      lappend tiles [dict get $before $group]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]

  # ---------------------------------------------------------------- whole pads
  # About one pad step each, taken out next to the root or added there, so
  # that the long wires keep their extracted parasitics.
  set touched {}
  set step $::env(CLOCK_PAD_STEP)
  global_route -start_incremental
  dict for {group info} $groups {
    set count [expr {int(round(([dict get $before $group] - [aim $group]) / $step))}]
    set pads [dict get $info pads]
    if {$count > 0 && [llength $pads] > 0} {
      set out [lrange $pads 0 [expr {min($count, [llength $pads]) - 1}]]
      foreach pad $out {
        free $pad
      }
      remove_buffers {*}[lmap pad $out {$pad getName}]
    } elseif {$count < 0} {
      set root [dict get $info root]
      free $root
      delay_net [[$root findITerm Y] getNet] [expr {-$count}]
    }
  }
  reroute pads
  extract

  # ---------------------------------------------------------------- drive trim
  # The rest of each group's error is trimmed by one cell's drive, the root
  # or a pad, whichever comes closest without breaking the clock slew limit.
  set groups [tree_groups]
  set trim_cells [lmap cell $::env(CLOCK_TRIM_BUFFERS) {[ord::get_db] findMaster $cell}]
  global_route -start_incremental
  dict for {group info} $groups {
    set best_error [expr {abs([group_latency $info] - [aim $group])}]
    set best {}
    foreach inst [concat [list [dict get $info root]] [dict get $info pads]] {
      set master [$inst getMaster]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set slew_limit [expr {max($::env(CTS_MAX_SLEW), [output_slew $inst])}]
      foreach cell $trim_cells {
        $inst swapMaster $cell
        set error [expr {abs([group_latency $info] - [aim $group])}]
        if {$error < $best_error - 0.3 && [output_slew $inst] <= $slew_limit} {
          set best_error $error
          set best [list $inst $cell]
        }
      }
      $inst swapMaster $master
      $inst setDoNotTouch $kept
    }
    if {[llength $best] > 0} {
      lassign $best inst cell
      free $inst
      $inst swapMaster $cell
    }
  }
  reroute drive

  # ---------------------------------------------------------------- report
  extract
  set report [open $reports/clock_trim.rpt w]
  puts $report "target [format %.1f $target] ps, the tiles' mean register arrival (SS, late)"
  puts $report [format "%-48s %6s %8s %8s %8s %5s" group sinks aim before after pads]
  dict for {group info} [tree_groups] {
    puts $report [format "%-48s %6d %8.1f %8.1f %8.1f %5d" $group [llength [dict get $info sinks]] \
      [aim $group] [dict get $before $group] [group_latency $info] [llength [dict get $info pads]]]
  }
  close $report
}

write_db $level_dir/clock_trim.odb
write_def $level_dir/clock_trim.def
