# ----------------------------------------------------------------------------
# finish.tcl : rob_top fill and final database
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage route 1
set_wire_rc -clock -layer $clock_wire_layer

# ---- Fill ------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
check_supplies -dont_require_terminals

# ---- Final views -----------------------------------------------------------
save_stage final

# ---- Reports ---------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $flow_sdc
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_mix
