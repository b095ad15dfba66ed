# ============================================================================
# vt_cap.tcl : hold the SLVT share of cells to its cap
# ============================================================================

# Over the cap, the SLVT cells with the most slack go back to their LVT twins
# (same footprint and pins) until the share is within it.
set block [ord::get_db_block]
set logic {}
set fast {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend logic $inst
  if {[string match *_ASAP7_75t_SL $master]} {
    lappend fast $inst
  }
}

set allowed [expr {int(floor($::env(SLVT_CAP) * [llength $logic]))}]
set excess [expr {[llength $fast] - $allowed}]
puts "vt_cap: [llength $fast] SLVT of [llength $logic] cells, [expr {max($excess, 0)}] over the cap"

if {$excess > 0} {
  set ranked {}
  foreach inst $fast {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $inst]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $entry 1]
    set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "vt_cap: $swapped cells back to LVT"
}
