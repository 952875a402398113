# ----------------------------------------------------------------------------
# eco.tcl : rob_top timing round on sign-off parasitics
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage final 1
set_wire_rc -clock -layer $clock_wire_layer

# ---- Sign-off parasitics ---------------------------------------------------
# The layout tool's own extraction put setup and hold tens of ps away from
# sign-off at this level, so the round is repaired on the parasitics of the
# last sign-off timing run. Nets that the round changes fall back to
# estimates. ECO_SPEF_DIR names the parasitics of a run written elsewhere.
if {[info exists ::env(ECO_SPEF_DIR)]} {
    set eco_spef_dir $::env(ECO_SPEF_DIR)
}
read_spef -corner slow $eco_spef_dir/SS.spef
read_spef -corner fast $eco_spef_dir/FF.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# ---- Repair ----------------------------------------------------------------
# No repair_design here: against its own margins it buffered 3,200 nets that
# sign-off passed, and the slow buffers cost 80 ps on the long bank inputs.
remove_fillers
global_route -start_incremental
repair_timing -setup
set_case_analysis 1 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# ---- Route -----------------------------------------------------------------
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build_dir/eco_drc.rpt

# ---- Fill ------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
check_supplies -dont_require_terminals

save_stage final

# ---- Reports ---------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_mix
