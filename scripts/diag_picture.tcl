# ----------------------------------------------------------------------------
# diag_picture.tcl : rob_top hold pads or clock tree, whole die
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL  diag_picture  $text"
    exit 1
}

set build   [setting DIAG_BUILD build]
set out     [setting DIAG_OUT build/diag/power]
set picture [setting DIAG_PICTURE hold]
set images  [dict create hold rob_top_hold_pads.png clock rob_top_clock_tree.png]
if {![dict exists $images $picture]} {
    fail "unknown DIAG_PICTURE $picture, expected hold or clock"
}
file mkdir $out

# An error in a script run by the GUI leaves the window waiting offscreen,
# so every step runs under catch and any error ends the run.
proc draw {} {
    global build out picture images tech_lef cell_lefs macro_lefs

    # ---- Layout ------------------------------------------------------------
    foreach path [concat [list $tech_lef] $cell_lefs $macro_lefs [list $build/rob_bank/views/rob_bank.lef $build/rob_top/final.def]] {
        if {![file exists $path]} {
            fail "no file $path"
        }
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs [list $build/rob_bank/views/rob_bank.lef]] {
        read_lef $lef
    }
    read_def $build/rob_top/final.def
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]

    # ---- Marked cells and nets ---------------------------------------------
    set clock_tree {^(clkbuf|clkload|cts|clone_clk|delaybuf|sram_clock|scan_latch_clock)}
    set cells 0
    set nets  0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$picture eq "hold"} {
            if {![regexp {^hold\d+$} $name]} continue
            gui::highlight_inst $name 0
            incr cells
            continue
        }
        set gate [string match ICG* [[$inst getMaster] getName]]
        if {!$gate && ![regexp $clock_tree $name]} continue
        gui::highlight_inst $name [expr {$gate ? 4 : 1}]
        incr cells
        # A cell is a few pixels wide at this scale, so a label marks it too.
        set box [$inst getBBox]
        set center [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $unit}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $unit}]]
        add_label -position $center -anchor center -color [expr {$gate ? "red" : "yellow"}] -size 9 [expr {$gate ? "x" : "+"}]
        # The leaf nets would cover the cells, so only the trunk is drawn.
        if {$gate || [regexp {^(clkbuf_leaf|sram_clock|scan_latch_clock)} $name]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                gui::highlight_net [[$iterm getNet] getName] 6
                incr nets
            }
        }
    }
    if {$picture eq "clock"} {
        if {[$block findNet clk] eq "NULL"} {
            fail "no net clk"
        }
        gui::highlight_net clk 6
        incr nets
    }
    if {$cells == 0} {
        fail "no cell to mark for $picture"
    }
    puts "marked: $cells cells, $nets nets"

    # Only the outlines of the partitions and SRAMs stay beside the marks.
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false

    # The viewer has no size offscreen, so the die is named as the area.
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $unit} }]
    set image $out/[dict get $images $picture]
    file delete -force $image
    save_image -area $area -width 1200 $image
    if {![file exists $image]} {
        fail "no image written to $image"
    }
    puts "PASS  diag_picture  $image"
}

if {[catch draw message]} {
    fail $message
}
exit
