# ============================================================================
# cts.tcl : clock tree, timing repair at SS and FF
# ============================================================================
set corners $::env(REPAIR_CORNERS)
source flow/load.tcl
source flow/reports.tcl
source flow/repair_ends.tcl

set level_dir $::env(LEVEL_DIR)
read_db $level_dir/place.odb
source flow/timing.tcl

# ---------------------------------------------------------------- port buffers
# Every port meets a buffer, so that the top sees one known pin load and
# drive. Scan enable is freed first, since ports under case analysis are
# skipped.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
detailed_placement

# ---------------------------------------------------------------- clock tree
# A level with a clock structure of its own names its script. Otherwise the
# root is the clk pin on the spine edge, and the gated datapath branches are
# balanced against the free control registers.
if {[info exists ::env(CLOCK_TREE_SCRIPT)] && $::env(CLOCK_TREE_SCRIPT) ne ""} {
  source $::env(CLOCK_TREE_SCRIPT)
} else {
  clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
}

# ---------------------------------------------------------------- constraints behind the tree
source flow/tree_timing.tcl

# Scan enable is left free in the repairs, so that the chains' shift paths
# get their hold repaired as well as the functional ones.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
repair_failing_ends $::env(SETUP_MARGIN)
if {"cts" in $::env(HOLD_REPAIR_STAGES)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
check_placement -verbose

source flow/vt_cap.tcl
estimate_parasitics -placement
stage_reports cts

write_db $level_dir/cts.odb
