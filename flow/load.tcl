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
# One corner, or the list in corners that a stage behind the tree sets
# before it sources this file.
if {![info exists corners]} {
  set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach lib $::env(LIBS_$corner) {
    read_liberty {*}$corner_option $lib
  }
  if {[info exists ::env(MACRO_LIBS_$corner)]} {
    foreach lib $::env(MACRO_LIBS_$corner) {
      read_liberty {*}$corner_option $lib
    }
  }
}

set_dont_use $::env(LAYOUT_DONT_USE)
