# ----------------------------------------------------------------------------
# common.tcl : views, stage databases and constraints for layout
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl

set block     $::env(BLOCK)
set build_dir $::env(BUILD)
set flow_sdc  constraints/${block}_func.sdc

source flow/$block/setup.tcl

# ---- Views -----------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both, since the fast
# corner sets the hold misses on the registered inputs. A level with hardened
# partitions lists their Liberty views in block_liberty_files of its setup.
set layout_corners {slow SS fast FF}

proc read_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    define_corners {*}[dict keys $::layout_corners]
    dict for {corner library_corner} $::layout_corners {
        set libs [liberty_files $library_corner]
        if {[info procs block_liberty_files] ne ""} {
            lappend libs {*}[block_liberty_files $library_corner]
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# ---- Stage databases -------------------------------------------------------
# Stages after the clock tree read the constraints with the tree built, so
# port budgets count from the mean clock arrival.
proc load_stage {stage {clock_tree 0}} {
    read_views
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built $clock_tree
    read_constraints
    if {$clock_tree} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {stage} {
    write_def     $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
    write_db      $::build_dir/$stage.odb
}

# ---- Queries ---------------------------------------------------------------
proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    set named [lmap inst $found { list [$inst getName] $inst }]
    return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ---- Reports ---------------------------------------------------------------
# Cells without fill, taps and SRAMs, with the share of each flavour.
proc report_cell_mix {} {
    set counts [dict create total 0 flops 0 scan 0 gates 0 L 0 SL 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
        dict incr counts total
        if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
        if {[string match SDF* $name]} { dict incr counts scan }
        if {[string match ICG* $name]} { dict incr counts gates }
        if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} { dict incr counts $flavour }
    }
    set total [dict get $counts total]
    puts [format "cells: %d, flops %d (scan %d), clock gates %d" $total \
        [dict get $counts flops] [dict get $counts scan] [dict get $counts gates]]
    puts [format "flavours: LVT %.1f%%, SLVT %.1f%%, RVT %.1f%%" \
        [expr {100.0 * [dict get $counts L] / $total}] \
        [expr {100.0 * [dict get $counts SL] / $total}] \
        [expr {100.0 * [dict get $counts R] / $total}]]
}

# Setup slack of each path class named in the level's setup, for the record
# of each stage. A path belongs to the first class whose pattern matches its
# startpoint, endpoint or a pin on its way.
proc report_path_classes {{corner slow}} {
    if {![info exists ::path_classes]} return
    set worst  [dict create]
    set total  [dict create]
    set misses [dict create]
    foreach class [concat [dict keys $::path_classes] other] {
        dict set total  $class 0.0
        dict set misses $class 0
    }
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max 100 \
                      -group_path_count 20000 -endpoint_path_count 1] {
        set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
        set class other
        foreach {name pattern} $::path_classes {
            if {[lsearch -glob $pins $pattern] >= 0} {
                set class $name
                break
            }
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
        if {$slack < 0} {
            dict set total $class [expr {[dict get $total $class] + $slack}]
            dict incr misses $class
        }
    }
    foreach class [concat [dict keys $::path_classes] other] {
        if {![dict exists $worst $class]} {
            puts [format "class: %-16s no path under +100 ps" $class]
            continue
        }
        puts [format "class: %-16s wns %8.2f ps  tns %10.2f ps  failing %5d" $class \
            [dict get $worst $class] [dict get $total $class] [dict get $misses $class]]
    }
}
