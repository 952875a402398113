# ----------------------------------------------------------------------------
# picture.tcl : rob_top layout picture from the final DEF
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl

set block     $::env(BLOCK)
set build_dir $::env(BUILD)
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/rob_bank/views"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_views/rob_bank.lef] {
    read_lef $lef
}
read_def $build_dir/final.def

save_image -width 800 $build_dir/$block.png
