# ============================================================================
# timing.tcl : constraints and wire values of a level
# ============================================================================

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# The platform prices clock wires at 51 ohm/um, where the M5 trunk has 19.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
