# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# ---------------------------------------------------------------- settings
set top      $::env(DESIGN)
set out      $::env(SYNTH_DIR)
set sources  $::env(SYNTH_SOURCES)
set sdc      $::env(SDC_FILE)
set libs     $::env(LIBS_SS)
set dont_use $::env(DONT_USE_CELLS)
set boxes    [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set params   [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
set leak     [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : ""}]
set keep     [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
foreach lib $libs {
  read_liberty $lib
}
if {[info exists ::env(MACRO_LIBS_SS)]} {
  foreach lib $::env(MACRO_LIBS_SS) {
    read_liberty $lib
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
set_dont_use $dont_use

# ---------------------------------------------------------------- design
set options [list -top $top -ignore_assertions]
foreach box $boxes {
  lappend options -blackbox $box
}
foreach param $params {
  lappend options -parameter $param
}
read_rtl {*}$options {*}$sources

# Kept modules give every cell its unit's path, by which the floorplan puts
# the top's cells into their regions; the netlist is still written flat.
if {$keep} {
  set_keep_hierarchy -all
}

# Registers stay as written, so that the sign-off RTL check and the
# equivalence check pair every flop of the RTL with one of the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$leak ne ""} {
  set_layout_estimate -figures [list leak_price $leak]
}

# ---------------------------------------------------------------- constraints
set SIGNOFF_MODE func
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# Always-enabled clock gates would be swept otherwise.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ---------------------------------------------------------------- build
file mkdir $out/stages
synthesize -stages $out/stages

report_results                 > $out/reports/synth_results.rpt
report_estimate -path_count 4  > $out/reports/synth_estimate.rpt
report_cell_usage              > $out/reports/synth_cells.rpt
report_checks -path_count 20   > $out/reports/synth_paths.rpt

write_netlist -flat -paths $out/synth.v
