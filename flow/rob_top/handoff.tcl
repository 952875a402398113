# ----------------------------------------------------------------------------
# handoff.tcl : rob_top constraints of one mode for the integrator
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set handoff_mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set handoff_dir  [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set sdc_corner   SS

# ---- Design ----------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [liberty_files $sdc_corner] [block_liberty_files $sdc_corner]] {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $handoff_dir/spef/${block}_$sdc_corner.spef

# ---- Constraints -----------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival.
# The constraints are read with the tree built, so each budget is written
# with that register's clock pin as its reference pin.
set ::clock_tree_built 1
read_sdc constraints/${block}_$handoff_mode.sdc
write_sdc -no_timestamp $handoff_dir/${block}_$handoff_mode.sdc
