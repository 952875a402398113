# ----------------------------------------------------------------------------
# abstract.tcl : rob_top abstract LEF for the integrator
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $build_dir/final.odb

set block_db [ord::get_db_block]
set tech_db  [ord::get_db_tech]

# ---- Supply pins -----------------------------------------------------------
# The grid has no supply terminals, since the bumps feed it from above. Every
# M9 strap of VDD and VSS becomes a pin shape in this session only, so the
# integrator can land bumps or straps on them. The database is not saved.
set supply_layer M9
set supply_layer_db [$tech_db findLayer $supply_layer]
foreach {net_name signal_type} {VDD POWER VSS GROUND} {
    set net [$block_db findNet $net_name]
    set bterm [$block_db findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $signal_type
    $bterm setIoType INOUT
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $supply_layer_db} continue
            odb::dbBox_create $bpin $supply_layer_db [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    $bpin setPlacementStatus FIRM
    puts "supply pin $net_name: $straps straps on $supply_layer"
    if {$straps == 0} {
        error "no $supply_layer straps on $net_name"
    }
}

# ---- Abstract --------------------------------------------------------------
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir
set lef_file $handoff_dir/$block.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# ---- L outline -------------------------------------------------------------
# The abstract blocks each layer over the bounding rectangle, notch included.
# The blockages are cut back to the L, so the integrator can place and route
# in the notch. The L is split into horizontal bands of rectangles.
proc lef_microns {dbu} {
    set text [format %.3f [microns $dbu]]
    string trimright [string trimright $text 0] .
}

set outline [lmap point [[$block_db getDieAreaPolygon] getPoints] { lassign $point x y; list $x $y }]
set edges {}
foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $start x0 y0
    lassign $end   x1 y1
    if {$x0 == $x1} {
        lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}
set levels [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
set outline_rects {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings [lsort -integer [lmap edge $edges {
        lassign $edge x low high
        if {$low < $middle && $middle < $high} { set x } else continue
    }]]
    foreach {left right} $crossings {
        lappend outline_rects [list $left $bottom $right $top]
    }
}
puts "outline: [llength $outline] vertices, [llength $outline_rects] rectangles"

set die [$block_db getDieArea]
set whole "RECT  0 0 [lef_microns [$die dx]] [lef_microns [$die dy]] ;"
set stream [open $lef_file]
set text [read $stream]
close $stream
set replaced 0
set lines {}
foreach line [split $text \n] {
    if {[string trim $line] eq $whole} {
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        foreach rect $outline_rects {
            lappend lines "${indent}RECT  [join [lmap value $rect { lef_microns $value }]] ;"
        }
        incr replaced
    } else {
        lappend lines $line
    }
}
if {$replaced == 0} {
    error "no blockage over the whole outline in $lef_file"
}
set stream [open $lef_file w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "blockages cut to the outline on $replaced layers"
