# ============================================================================
# clock_groups.tcl : arrival of the top's clock groups
# ============================================================================

# ---------------------------------------------------------------- tile insertion
# A tile's registers arrive the view's insertion delay after its clock pin,
# at the pin's slew.
proc read_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} \
    $text -> template values
  regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"}] \
    $text -> slews
  set ::insertion_slews  [split $slews ,]
  set ::insertion_values [split $values ,]
}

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

# ---------------------------------------------------------------- group arrival
# Mean late arrival over a group's registers, or at a tile's registers.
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

# ---------------------------------------------------------------- pads
proc delay_net {net count} {
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [$net getName] -location [list $x $y] \
      -buffer_name clock_pad -net_name clock_pad
  }
}

# ---------------------------------------------------------------- groups of a built tree
# Each root the tree script named clock_GROUP, and each tile tap, with the
# pads behind it and the registers it clocks. Lockup latches are left out.
proc tree_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_(.*)$} $name -> group]
        || [regexp {^(trunk|registers|pad)} $group]} {
      continue
    }
    set pads {}
    set sinks {}
    set tile 0
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        set cell [$master getName]
        if {[$master isBlock]} {
          set tile 1
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        } elseif {[string match ICG* $cell]} {
          lappend nets [[$load findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $cell]} {
          if {[string match clock_pad* [$load getName]]} {
            lappend pads $load
          }
          lappend nets [[$load findITerm Y] getNet]
        } elseif {![string match DLL* $cell]} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    dict set groups $group [list root $inst pads $pads sinks $sinks tile $tile]
  }
  return $groups
}

# ---------------------------------------------------------------- slew
# Largest slew at the loads of a cell's output. A weaker cell is not chosen
# where it would take that past the clock slew limit, or past what the cell
# gives now where a load such as a tile's clock pin is already beyond it.
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
  }
  return $worst
}
