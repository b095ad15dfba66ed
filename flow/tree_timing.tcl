# ============================================================================
# tree_timing.tcl : constraints of a level behind its clock tree
# ============================================================================

# The SDC is read again once the tree stands, so that the port budgets count
# from the mean register arrival at every corner.
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
