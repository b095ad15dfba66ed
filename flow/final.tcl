# ============================================================================
# final.tcl : fill, final database, DEF, netlist and parasitics
# ============================================================================
set corners $::env(REPAIR_CORNERS)
source flow/load.tcl
source flow/reports.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
read_db $level_dir/repair.odb

# ---------------------------------------------------------------- fill
set_extraction_rules_file $::env(RCX_RULES)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/final_drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

# ---------------------------------------------------------------- extracted timing
source flow/tree_timing.tcl
unset_case_analysis [get_ports scan_en]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef
stage_reports final
