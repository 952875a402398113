# ----------------------------------------------------------------------------
# place.tcl : rob_bank scan insertion and global placement
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

read_views
read_db $build_dir/floorplan.odb
read_constraints_strict

# ---- Scan flops ------------------------------------------------------------
swap_scan_flops $scan_en_port $scan_exclude
global_connect

# ---- First placement -------------------------------------------------------
global_placement -density $place_density

# ---- Port buffers ----------------------------------------------------------
buffer_ports -inputs -outputs

# ---- Timing-driven placement -----------------------------------------------
global_placement -incremental -timing_driven -density $place_density

# ---- Scan chains -----------------------------------------------------------
# The chains are stitched once the cells have their places. Stitched before
# the timing-driven placement, their long links from the scan pins drew the
# first and last flop of each chain out of its logic. The scan ports get
# their buffers then.
stitch_partition_chains $scan_in_port $scan_out_port $scan_chains $scan_band $port_buffer
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# ---- Gates -----------------------------------------------------------------
check_constraints
check_macros
check_supplies

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_tns
report_design_area
report_cell_mix

save_stage place
