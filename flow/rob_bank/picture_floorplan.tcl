# ----------------------------------------------------------------------------
# picture_floorplan.tcl : rob_bank placement, straps, SRAMs and pins
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl

set block     $::env(BLOCK)
set build_dir $::env(BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/place.def

# ---- Picture ---------------------------------------------------------------
# Straps on M5 and M6, the SRAMs with their M4 pins and blockages, the placed
# cells and the port markers. The placement has no signal wires yet, and the
# rails and cell layers below M4 stay hidden.
set options {}
foreach layer {M1 M2 M3 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Shape Types/Pins" true]

save_image -width 1000 {*}$options $build_dir/${block}_floorplan.png
