# ============================================================================
# load.tcl : libraries and physical views of a level
# ============================================================================

# ---------------------------------------------------------------- physical views
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# ---------------------------------------------------------------- timing views
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
if {[info exists ::env(MACRO_LIBS_$corner)]} {
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty $lib
  }
}

set_dont_use $::env(LAYOUT_DONT_USE)
