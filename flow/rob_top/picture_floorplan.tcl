# ----------------------------------------------------------------------------
# picture_floorplan.tcl : rob_top placement, straps, macros and pins
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl

set block     $::env(BLOCK)
set build_dir $::env(BUILD)
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/rob_bank/views"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_views/rob_bank.lef] {
    read_lef $lef
}
read_def $build_dir/place.def

# ---- Port markers ----------------------------------------------------------
# Ports on M5 would vanish with that layer, so every signal port is copied
# onto the empty pad layer, whose markers show each side in one colour. The
# database is not written back.
set block_db     [ord::get_db_block]
set marker_layer [[ord::get_db_tech] findLayer Pad]
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set marker [odb::dbBPin_create $bterm]
    odb::dbBox_create $marker $marker_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $marker setPlacementStatus FIRM
}

# ---- Picture ---------------------------------------------------------------
# M7 straps over the partitions, the SRAMs and the channels, with the macros
# filled by their M4 blockages. M5 and M6 repeat the straps at the same pitch
# and would hide the cells at this scale, so they stay hidden with the rails,
# the lower layers and the M8 and M9 mesh. The detailed view draws cells
# smaller than a pixel.
set options {}
foreach layer {M1 M2 M3 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Shape Types/Pins" true]
lappend options -display_option [list "Misc/Detailed view" true]

save_image -width 1000 {*}$options $build_dir/${block}_floorplan.png
