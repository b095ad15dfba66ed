# ============================================================================
# pdn_top.tcl : top grid, M8 and M9 mesh down to the tiles
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- own rows to the mesh
# The M8 rows come from the floorplan, which centres a pair over each strip
# and over the spine (mesh_offset, mesh_pitch).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $::env(M9_WIDTH) -spacing $::env(M9_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Default via arrays above M6 break the cut spacing rules of the kit. The
# stacks from M5 to M8 keep STACK_ROWS rows of cuts, so that their M6 pads
# stay under the 0.64 um height limit of M6 below the 1.6 um M8 straps.
set stack_options [list -cut_pitch {0.078 0.078} -max_rows $::env(STACK_ROWS)]
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_options
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- tiles
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ddc_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M8} {*}$stack_options

pdngen
