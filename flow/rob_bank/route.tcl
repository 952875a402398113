# ----------------------------------------------------------------------------
# route.tcl : rob_bank global and detailed routing, fill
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

# ---- Fill ------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ---- Reports ---------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_mix

save_stage route
write_def $build_dir/final.def
