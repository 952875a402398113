# ----------------------------------------------------------------------------
# picture.tcl : rob_bank layout picture from the final DEF
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl

set block     $::env(BLOCK)
set build_dir $::env(BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final.def

save_image -width 800 $build_dir/$block.png
