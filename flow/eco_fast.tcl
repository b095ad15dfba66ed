# ============================================================================
# eco_fast.tcl : hold cells that can go, judged at the fast corner
# ============================================================================
set eco_pass fast
source flow/eco_find.tcl
