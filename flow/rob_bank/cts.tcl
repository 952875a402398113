# ----------------------------------------------------------------------------
# cts.tcl : rob_bank clock tree, timing and hold repair
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage place

# ---- Clock wires -----------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The tree is routed from M4
# up, and M5 at about 19 ohm/um is the better estimate.
set_wire_rc -clock -layer $clock_wire_layer

# ---- Tree ------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# ---- Constraints behind the tree -------------------------------------------
# Port budgets count from the mean clock arrival, which the constraints can
# only find once the tree exists, so they are read again here.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Scan shift paths are checked for hold only while the scan enable is high,
# so the enable is freed for the repairs of this stage.
unset_case_analysis [get_ports $scan_en_port]

# ---- Repair ----------------------------------------------------------------
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_mix

save_stage cts
