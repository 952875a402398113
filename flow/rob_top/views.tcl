# ----------------------------------------------------------------------------
# views.tcl : rob_top Liberty model of one corner
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set view_corner  $::env(VIEW_CORNER)
set handoff_dir  [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]

# ---- Views of one corner ---------------------------------------------------
# Only this corner's libraries are loaded, the partition's view among them,
# because a session with several corners gives every model the slow corner's
# clock to output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [liberty_files $view_corner] [block_liberty_files $view_corner]] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# ---- Constraints -----------------------------------------------------------
# The port drivers are left out, as in the partition's views, so that the
# clock driver is not counted into every arc.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ---- Parasitics ------------------------------------------------------------
# Sign-off's parasitics are taken where they belong to this layout. Else the
# layout is extracted here, and the SPEF is handed off with the model.
set spef_file $handoff_dir/spef/${block}_$view_corner.spef
if {![file exists $spef_file]} {
    file mkdir [file dirname $spef_file]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
}
read_spef $spef_file
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ---- Model -----------------------------------------------------------------
write_timing_model -library_name ${block}_$view_corner -cell_name $block \
    $handoff_dir/${block}_$view_corner.lib
