# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh would hide the cells. A clock picture shows the clock nets
# alone over the cells' outlines.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "clock"} {
  lappend options -display_option {Nets/Signal false} \
    -display_option {Nets/Reset false}
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
