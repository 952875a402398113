# ----------------------------------------------------------------------------
# place.tcl : rob_top scan, global placement and repair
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

# ---- Channel blockages -----------------------------------------------------
# The channels between the partitions are kept for wires while the cells are
# spread. Left open, they drew the output queue's bank multiplexers to their
# crossing, where the lower banks' line wires then overflowed.
set banks {}
foreach name $partition_order {
    dict set banks $name [[[ord::get_db_block] findInst $name] getBBox]
}
set upper_left  [dict get $banks u_bank0]
set lower_left  [dict get $banks u_bank2]
set lower_right [dict get $banks u_bank3]
set channel_blockages [list \
    [odb::dbBlockage_create [ord::get_db_block] [$lower_left xMin] [$lower_left yMax] \
        [$lower_right xMax] [$upper_left yMin]] \
    [odb::dbBlockage_create [ord::get_db_block] [$lower_left xMax] [$lower_left yMin] \
        [$lower_right xMin] [$upper_left yMax]]]
foreach blockage $channel_blockages {
    $blockage setSoft
}

# ---- First placement -------------------------------------------------------
global_placement -density $place_density

# ---- Scan chain ------------------------------------------------------------
stitch_scan_chain_after {*}$scan_from $scan_out_port $scan_band

# One buffer at each port, so that the pin drives or loads one cell. The
# scan enable and test mode are held by case analysis, which hides them
# from the port buffering and from the repair of their fanout, so both are
# freed until the nets are buffered.
set test_ports [get_ports [list $scan_en_port test_mode]]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs

# ---- Timing-driven placement -----------------------------------------------
global_placement -incremental -timing_driven -density $place_density

# Repair buffers may stand in the channels.
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

repair_design
set_case_analysis 0 $test_ports
repair_timing -setup
detailed_placement

# The first pass starts a whole period short at the output queue's bank
# multiplexers and gives up near -100 ps. A second pass from there meets.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ---- Gates -----------------------------------------------------------------
check_constraints
check_macros
check_supplies -dont_require_terminals

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_worst_slack -min
report_design_area
report_cell_mix

save_stage place
