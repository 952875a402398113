# ----------------------------------------------------------------------------
# views.tcl : rob_bank Liberty view of one corner
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set view_corner $::env(VIEW_CORNER)

# Two sets are written. views/ is timed on the parasitics from
# flow/lib/extract.tcl, the extraction that sign-off and the hand-off's flat
# timing read; sign-off and the hand-off take these. layout_views/ is timed
# on the layout tool's own extraction, to which the top's estimates and
# repairs are tuned; the top's layout stages and timing rounds take these.
set view_set  [expr {[info exists ::env(VIEW_SET)] ? $::env(VIEW_SET) : "views"}]
if {$view_set ni {views layout_views}} {
    error "views: VIEW_SET is $view_set, not views or layout_views"
}
set views_dir $build_dir/$view_set

# ---- Views of one corner ---------------------------------------------------
# A session with several corners loaded gives every view the slow corner's
# clock to output, so each corner is written from a session of its own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [liberty_files $view_corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# ---- Constraints -----------------------------------------------------------
# The port drivers are left out, because the model would otherwise count the
# clock driver into every arc and the top times its own drivers anyway.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ---- Model -----------------------------------------------------------------
if {$view_set eq "views"} {
    read_spef $build_dir/views.spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/layout_views_$view_corner.spef
    read_spef $build_dir/layout_views_$view_corner.spef
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

file mkdir $views_dir
write_timing_model -library_name ${block}_$view_corner -cell_name $block \
    $views_dir/${block}_$view_corner.lib
