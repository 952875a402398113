# ----------------------------------------------------------------------------
# picture_eco.tcl : rob_top ECO region, spares used highlighted
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl

set build_dir $::env(BUILD)
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/rob_bank/views"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_views/rob_bank.lef] {
    read_lef $lef
}
read_def $build_dir/final.def

# Spares on a net of the change, and the nets of the change
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match eco_* [$net getName]]} {
            lappend used $inst
            break
        }
    }
}
foreach inst $used {
    gui::highlight_inst [$inst getName] 0
}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
        gui::highlight_net [$net getName] 1
    }
}

# Cells and the highlighted change only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# The register port and the host issue pins at the upper left
save_image -area {0 200 190 291.06} -width 1000 $build_dir/rob_top_eco.png
exit
