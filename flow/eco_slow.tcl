# ============================================================================
# eco_slow.tcl : setup misses and their hold cells at the slow corner
# ============================================================================
set eco_pass slow
source flow/eco_find.tcl
