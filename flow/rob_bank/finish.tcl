# ----------------------------------------------------------------------------
# finish.tcl : rob_bank fill and final database
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage route 1

# ---- Fill ------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# ---- Final database --------------------------------------------------------
save_stage final

# ---- Reports ---------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_mix
