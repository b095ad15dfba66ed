# ============================================================================
# floorplan.tcl : outline, grid, pins and scan flops of a level
# ============================================================================
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
read_verilog $level_dir/synth.v
link_design $::env(DESIGN)
source flow/timing.tcl

# ---------------------------------------------------------------- outline
set level [expr {$::env(DESIGN) eq "ddc_top" ? "top" : "tile"}]
set lefs $::env(SC_LEFS)
set options [list --utilization $::env(CORE_UTILIZATION) --margin $::env(CORE_MARGIN)]
if {$level eq "tile"} {
  lappend options --aspect $::env(CORE_ASPECT_RATIO)
} else {
  lappend lefs {*}$::env(MACRO_LEFS)
}
exec python3 flow/floorplan.py $level $level_dir/synth.v --lef {*}$lefs {*}$options \
  --tcl $level_dir/outline.tcl --json $level_dir/outline.json
source $level_dir/outline.tcl
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- tiles and regions
if {$level eq "top"} {
  source flow/fences.tcl
  source $level_dir/macros.tcl
}

# ---------------------------------------------------------------- taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# ---------------------------------------------------------------- power grid
source $::env(PDN_SCRIPT)

# ---------------------------------------------------------------- pins
# Pins keep clear of the supply straps on the pin layers.
set straps [open $level_dir/straps.txt w]
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $::env(PIN_LAYERS)} {
        puts $straps [list $layer {*}[lmap edge [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
          ord::dbu_to_microns $edge
        }]]
      }
    }
  }
}
close $straps

set ports [open $level_dir/ports.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts $ports [$bterm getName]
  }
}
close $ports

set options [list --layers {*}$::env(PIN_LAYERS)]
if {$level eq "tile"} {
  lappend options --edge $::env(PIN_EDGE)
}
exec python3 flow/pins.py $level --plan $level_dir/outline.json --ports $level_dir/ports.txt \
  --straps $level_dir/straps.txt {*}$options --tcl $level_dir/pins.tcl
source $level_dir/pins.tcl

# ---------------------------------------------------------------- scan flops
source flow/scan_swap.tcl

# ---------------------------------------------------------------- reports
report_design_area > $level_dir/reports/floorplan_area.rpt
write_db $level_dir/floorplan.odb
write_def $level_dir/floorplan.def
