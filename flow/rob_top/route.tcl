# ----------------------------------------------------------------------------
# route.tcl : rob_top detailed route
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage grt 1
set_wire_rc -clock -layer $clock_wire_layer

# ---- Detailed route --------------------------------------------------------
# The guides are not kept in the database, so the global route is run again
# with the settings of its own stage, whose map judged it.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -allow_congestion
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build_dir/route_drc.rpt

# ---- Repair on extracted wires ---------------------------------------------
# The estimates before routing put the clock tree at about twice its extracted
# latency, so port paths that met there miss setup and hold once extracted.
# They are repaired here and the touched nets routed again. Extraction
# reaches timing only through a SPEF, and the port budgets are taken again
# on it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_extracted.spef
read_spef $build_dir/route_extracted.spef
read_sdc $flow_sdc
global_route -start_incremental
repair_timing -setup
set_case_analysis 1 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build_dir/route_drc.rpt

# The database is saved ahead of extraction, which drops the router's patches.
save_stage route

# ---- Reports ---------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
read_sdc $flow_sdc
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
report_path_classes
report_design_area
report_cell_mix
