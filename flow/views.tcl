# ============================================================================
# views.tcl : abstract and timing view of a level
# ============================================================================
set view $::env(VIEW)
set level_dir $::env(LEVEL_DIR)
set views_dir $level_dir/views
set source $::env(VIEW_SOURCE)

if {$view ne "lef"} {
  set ::env(CORNER) [string toupper $view]
}
source flow/load.tcl
read_db $level_dir/$source.odb

set ::pin_overlaps 0
set ::band_cut_count 0

# rects_minus RECTS HOLE: the rectangles {x0 y0 x1 y1} less the rectangle HOLE
proc rects_minus {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set out {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend out $rect
      continue
    }
    set cx0 [expr {max($x0, $hx0)}]
    set cx1 [expr {min($x1, $hx1)}]
    if {$x0 < $cx0} { lappend out [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend out [list $cx1 $y0 $x1 $y1] }
    if {$y0 < $hy0} { lappend out [list $cx0 $y0 $cx1 $hy0] }
    if {$hy1 < $y1} { lappend out [list $cx0 $hy1 $cx1 $y1] }
  }
  return $out
}

# Gap left open between a signal pin's inner end and the obstruction that
# stands for the pin's own wire running on in line with it (its stub). The
# metal in the gap is the pin's net, which the parent does not see; the gap
# must therefore be too short to hold any shape of another net, and long
# enough that a parent's wire or via ending on the pin keeps its end-of-line
# keep-out clear of the obstruction. A foreign shape in line needs the
# layer's end-to-end spacing at both ends and its minimum length (area over
# width): M3 2 x 0.031 + 0.037 = 0.099 um, M4 and M5 2 x 0.040 + 0.083 =
# 0.163 um, M6 and M7 2 x 0.040 + 0.068 = 0.148 um. The keep-out reaches
# 0.031 um ahead of an M3 line end, 0.048 um on M4 to M7. Two pitches lie
# between the bounds on every pin layer (0.072, 0.096, 0.096, 0.128, 0.128),
# with at least 0.041 um for a parent's via enclosure past the pin's end.
# The bounds come from the technology LEF's LEF58_SPACING ENDTOEND, AREA,
# WIDTH and LEF58_EOLKEEPOUT of each layer.
set ::stub_bounds {M3 {0.031 0.099} M4 {0.048 0.163} M5 {0.048 0.163} M6 {0.048 0.148} M7 {0.048 0.148}}
proc stub_gap {layer} {
  if {![dict exists $::stub_bounds $layer]} {
    error "views: no stub gap bounds for signal pin layer $layer"
  }
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {2.0 * [$tech_layer getPitch] / $dbu}]
  lassign [dict get $::stub_bounds $layer] low high
  if {$gap <= $low || $gap >= $high} {
    error "views: stub gap $gap um on $layer lies outside ($low, $high)"
  }
  return $gap
}

# in_line_minus RECTS PIN GAP: the rectangles less the pin, with each piece
# that a rectangle overlapping the pin leaves in line with it, within the
# pin's width (the pin's own stub), cut back by GAP from the pin's end
proc in_line_minus {rects pin gap} {
  lassign $pin px0 py0 px1 py1
  set out {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$px0 >= $x1 || $px1 <= $x0 || $py0 >= $y1 || $py1 <= $y0} {
      lappend out $rect
      continue
    }
    set upright [expr {$py1 - $py0 > $px1 - $px0}]
    foreach piece [rects_minus [list $rect] $pin] {
      lassign $piece qx0 qy0 qx1 qy1
      if {$upright && $qx0 >= $px0 && $qx1 <= $px1} {
        if {$qy1 <= $py0} {
          set qy1 [expr {$py0 - $gap}]
        } else {
          set qy0 [expr {$py1 + $gap}]
        }
        if {$qy1 <= $qy0} { continue }
        incr ::stub_count
      } elseif {!$upright && $qy0 >= $py0 && $qy1 <= $py1} {
        if {$qx1 <= $px0} {
          set qx1 [expr {$px0 - $gap}]
        } else {
          set qx0 [expr {$px1 + $gap}]
        }
        if {$qx1 <= $qx0} { continue }
        incr ::stub_count
      }
      lappend out [lmap value [list $qx0 $qy0 $qx1 $qy1] {regsub {\.?0+$} [format %.5f $value] {}}]
    }
  }
  return $out
}
set ::stub_count 0

# band_closure LAYERS POWER: dict of routing layer -> obstruction rectangles
# (microns, from the die's lower left corner) that close the edge band on
# each of LAYERS but for the supply pins' own shapes (POWER, keyed by
# {layer x0 y0 x1 y1})
proc band_closure {layers power} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  regexp -- {-edge_detail\s+(\S+)} $::env(ABSTRACT_OPTIONS) -> band
  set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set strips [list [list 0 0 $width $band] [list 0 [expr {$height - $band}] $width $height] \
                   [list 0 $band $band [expr {$height - $band}]] \
                   [list [expr {$width - $band}] $band $width [expr {$height - $band}]]]
  set closure {}
  foreach layer $layers {
    set rects $strips
    dict for {key -} $power {
      if {[lindex $key 0] eq $layer} {
        set rects [rects_minus $rects [lrange $key 1 4]]
      }
    }
    foreach rect $rects {
      dict lappend closure $layer [lmap value $rect {regsub {\.?0+$} [format %.5f $value] {}}]
      incr ::band_closure_count
    }
  }
  return $closure
}
set ::band_closure_count 0

# band_cuts: dict of cut layer -> rectangles (microns, from the die's lower
# left corner) of every via cut of the signal and supply wiring that lies
# within the abstract's edge band
proc band_cuts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {![regexp -- {-edge_detail\s+(\S+)} $::env(ABSTRACT_OPTIONS) -> edge]} {
    error "ABSTRACT_OPTIONS has no -edge_detail: the edge band is unknown"
  }
  set band [expr {round($edge * $dbu)}]
  set x0 [$die xMin]; set y0 [$die yMin]; set x1 [$die xMax]; set y1 [$die yMax]
  set inner [list [expr {$x0 + $band}] [expr {$y0 + $band}] [expr {$x1 - $band}] [expr {$y1 - $band}]]
  set cuts {}
  set seen {}
  foreach net [$block getNets] {
    set placed {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set itr [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $itr begin $wire
      while {[$itr next $shape]} {
        if {![$shape isVia]} { continue }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend placed [list $via [$shape xMin] [$shape yMin]]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lappend placed [list $via [$sbox xMin] [$sbox yMin]]
      }
    }
    foreach item $placed {
      lassign $item via sx sy
      # The shape is the via's outline placed; its boxes are given about
      # the via's origin.
      set outline [$via getBBox]
      set dx [expr {$sx - [$outline xMin]}]
      set dy [expr {$sy - [$outline yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} { continue }
        set bx0 [expr {[$box xMin] + $dx}]; set by0 [expr {[$box yMin] + $dy}]
        set bx1 [expr {[$box xMax] + $dx}]; set by1 [expr {[$box yMax] + $dy}]
        if {$bx0 >= [lindex $inner 0] && $by0 >= [lindex $inner 1]
            && $bx1 <= [lindex $inner 2] && $by1 <= [lindex $inner 3]} {
          continue
        }
        set rect {}
        foreach value [list [expr {$bx0 - $x0}] [expr {$by0 - $y0}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]] {
          lappend rect [regsub {\.?0+$} [format %.5f [expr {double($value) / $dbu}]] {}]
        }
        set key [list [$layer getName] {*}$rect]
        if {[dict exists $seen $key]} { continue }
        dict set seen $key 1
        dict lappend cuts [$layer getName] $rect
        incr ::band_cut_count
      }
    }
  }
  return $cuts
}

if {$view eq "lef"} {
  # ---------------------------------------------------------------- abstract
  # Each used layer is closed except for a band along the edges, where the
  # level's own shapes are written as drawn. The parent can then reach the
  # pins through the gaps in that band, and sees every wire it could short to.
  set lef $views_dir/$::env(DESIGN).lef
  write_abstract_lef {*}$::env(ABSTRACT_OPTIONS) $lef

  # The abstract repeats each pin's own shape as an obstruction, which a
  # router check takes for another net at the end of the pin. Those copies
  # are dropped, since the pin stands for the same metal.
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set pin_shapes {}
  set signal_shapes {}
  set power_shapes {}
  set obs_layers {}
  set section ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin; set use SIGNAL }
      OBS   { set section obs }
      USE   { set use [string trimright [lindex $words 1] ";"] }
      LAYER { set layer [lindex $words 1] }
      RECT  {
        if {$section eq "pin"} {
          dict set pin_shapes [list $layer {*}[lrange $words 1 4]] 1
          if {$use ni {POWER GROUND}} {
            dict set signal_shapes [list $layer {*}[lrange $words 1 4]] 1
          } else {
            dict set power_shapes [list $layer {*}[lrange $words 1 4]] 1
          }
        } elseif {$section eq "obs" && $layer ni $obs_layers} {
          lappend obs_layers $layer
        }
      }
    }
  }
  # An obstruction that overlaps a signal pin on the same layer is the pin's
  # own wire running on past it to the level's via. A router check takes it
  # for another object at the pin's inner end, inside the end-of-line
  # keep-out of the pin and the parent's wire that joins it. The part over
  # the pin is therefore left out, and the stub in line with it, no wider
  # than the pin, starts the layer's stub gap (stub_gap) past the pin's end:
  # the gap holds only the pin's own metal, and no shape of another net fits
  # into it. Any wider part stays. Supply straps stay under the obstructions
  # that cover them, as before.
  set gaps {}
  dict for {key -} $signal_shapes {
    set pin_layer [lindex $key 0]
    if {![dict exists $gaps $pin_layer]} {
      dict set gaps $pin_layer [stub_gap $pin_layer]
    }
  }
  # The edge band stays open only on the signal pins' layers and above. On
  # the obstruction layers below the lowest of them, which the parent needs
  # for no pin, it is closed, so that the parent puts no wire and no via of
  # those layers beside the level's own vias in the band.
  set tech [[ord::get_db] getTech]
  set lowest ""
  foreach pin_layer [dict keys $gaps] {
    set level [[$tech findLayer $pin_layer] getRoutingLevel]
    if {$lowest eq "" || $level < $lowest} { set lowest $level }
  }
  set closed_layers {}
  foreach obs_layer $obs_layers {
    set tech_layer [$tech findLayer $obs_layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"
        && [$tech_layer getRoutingLevel] < $lowest} {
      lappend closed_layers $obs_layer
    }
  }
  set kept {}
  set section ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin }
      OBS   { set section obs }
      LAYER { set layer [lindex $words 1] }
    }
    if {$section eq "obs" && [lindex $words 0] eq "RECT"} {
      set rect [lrange $words 1 4]
      if {[dict exists $pin_shapes [list $layer {*}$rect]]} {
        continue
      }
      set pieces [list $rect]
      dict for {key -} $signal_shapes {
        if {[lindex $key 0] eq $layer} {
          set pieces [in_line_minus $pieces [lrange $key 1 4] [dict get $gaps $layer]]
        }
      }
      if {$pieces ne [list $rect]} {
        incr ::pin_overlaps
        foreach piece $pieces {
          lappend kept "      RECT  [join $piece { }] ;"
        }
        continue
      }
    }
    if {$section eq "obs" && $words eq "END"} {
      # The abstract writes no cut layer. The level's vias in the edge band,
      # where the parent routes up to the pins, are written as drawn, so
      # that the parent keeps its own vias at the cut spacing from them.
      dict for {band_layer rects} [band_closure $closed_layers $power_shapes] {
        lappend kept "    LAYER $band_layer ;"
        foreach rect $rects {
          lappend kept "      RECT  [join $rect { }] ;"
        }
      }
      dict for {cut_layer rects} [band_cuts] {
        lappend kept "    LAYER $cut_layer ;"
        foreach rect $rects {
          lappend kept "      RECT  [join $rect { }] ;"
        }
      }
      set section ""
    }
    lappend kept $line
  }
  puts "views: [expr {$::pin_overlaps + 0}] obstructions over a signal pin cut back to what lies beside it,\
        $::stub_count pin stubs written from their gap on,\
        $::band_cut_count cut shapes of the edge band written,\
        $::band_closure_count obstructions closing the edge band on [join $closed_layers {, }]"
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
} else {
  # ---------------------------------------------------------------- timing model
  # Without a driving cell, which would be counted into every arc of the view.
  set ::no_driving_cell 1
  if {$source eq "place"} {
    source flow/timing.tcl
    estimate_parasitics -placement
  } else {
    # Sign-off's extraction, which the hand-off delivers. ASAP7 has one RC
    # set, so its slow-corner file serves every corner.
    source flow/tree_timing.tcl
    read_spef $::env(VIEW_SPEF)

    # A net that the SPEF spells otherwise is left without its wire and
    # without an error, so any loaded net that lacks parasitics stops the
    # view. Unloaded nets, such as unused full-adder carries and unread
    # inputs, have none.
    set report $level_dir/reports/views_${view}_annotation.rpt
    report_parasitic_annotation -report_unannotated > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set missing 0
    foreach line $lines {
      if {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
        incr missing $count
      } elseif {[regexp {^ +(\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
          set driver [get_ports $name]
        }
        set net [get_nets -of_objects $driver]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
          incr missing
        }
      }
    }
    if {$missing} {
      error "$missing loaded nets lack parasitics in $::env(VIEW_SPEF) ($report)"
    }
  }
  write_timing_model -library_name $::env(DESIGN)_$view $views_dir/$::env(DESIGN)_$view.lib
}
