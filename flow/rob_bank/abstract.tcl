# ----------------------------------------------------------------------------
# abstract.tcl : rob_bank abstract LEF for the top level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $build_dir/final.odb

# Every routing layer in use is blocked over the whole partition, so the top
# routes over the bank on M7 and above only.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
