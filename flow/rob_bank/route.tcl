# ----------------------------------------------------------------------------
# route.tcl : rob_bank global and detailed routing
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage cts 1
set_wire_rc -clock -layer $clock_wire_layer
unset_case_analysis [get_ports $scan_en_port]

# ---- Global route ----------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt

# ---- Repair on global routes -----------------------------------------------
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ---- Detailed route --------------------------------------------------------
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build_dir/route_drc.rpt

# The database is saved ahead of extraction, which drops the router's patches.
save_stage route

# ---- Reports ---------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_mix
