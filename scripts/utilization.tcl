# ----------------------------------------------------------------------------
# utilization.tcl : cell and macro area over the real outline
# ----------------------------------------------------------------------------
# UTILIZATION_STAGE=floorplan measures the start and keeps it in
# UTILIZATION_DIR, and UTILIZATION_STAGE=final judges both. The floorplan
# is read from UTILIZATION_START where a layout starts from another build.
# A file named by CHECK_CASE is sourced after the database, to damage it on
# purpose.

source flow/lib/common.tcl

set start_target 0.53
set start_margin 0.01
set growth_limit 0.12

proc microns_area {value} {
    expr {$value / 1.0e6}
}

# ---- Outline ---------------------------------------------------------------
# The core is the die inset by the core margin. For a simple rectilinear
# polygon the inset area is A - P d + 4 d^2, whatever its number of corners.
proc polygon_area {points} {
    set area 0.0
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] x0 y0
        lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
        set area [expr {$area + double($x0) * $y1 - double($x1) * $y0}]
    }
    expr {abs($area) / 2.0}
}

proc polygon_perimeter {points} {
    set length 0.0
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] x0 y0
        lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc is_fill {master} {
    regexp {^(FILLER|DECAP)} [$master getName]
}

# Returns {core_area cell_area region_area region_cells} in um2. The region is
# the part above the notch, which the top's floorplan sizes for its units.
proc measure {stage} {
    set folder $::build_dir
    if {$stage eq "floorplan" && [info exists ::env(UTILIZATION_START)] && $::env(UTILIZATION_START) ne ""} {
        set folder $::env(UTILIZATION_START)
    }
    read_db $folder/$stage.odb
    set block [ord::get_db_block]
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        puts "case: $::env(CHECK_CASE)"
        source $::env(CHECK_CASE)
    }
    set die    [$block getDieArea]
    set core   [$block getCoreArea]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    if {[llength $points] < 4} {
        set points [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
                         [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
    }
    set margin [expr {double([$core xMin] - [$die xMin])}]
    set core_area [microns_area [expr {[polygon_area $points] - [polygon_perimeter $points] * $margin + 4 * $margin * $margin}]]

    # The notch's inner corner is the one vertex off the bounding box.
    set region ""
    foreach point $points {
        lassign $point x y
        if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
            set region [list [expr {[$die xMin] + $margin}] [expr {$y + $margin}] [expr {$x - $margin}] [expr {[$die yMax] - $margin}]]
        }
    }

    set cell_area 0.0
    set region_cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_fill $master]} continue
        set area [microns_area [expr {double([$master getWidth]) * [$master getHeight]}]]
        set cell_area [expr {$cell_area + $area}]
        if {$region eq "" || ![$inst isPlaced]} continue
        lassign $region rx0 ry0 rx1 ry1
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], $rx1) - max([$box xMin], $rx0)}]
        set dy [expr {min([$box yMax], $ry1) - max([$box yMin], $ry0)}]
        if {$dx > 0 && $dy > 0} {
            set region_cells [expr {$region_cells + [microns_area [expr {double($dx) * $dy}]]}]
        }
    }
    set region_area 0.0
    if {$region ne ""} {
        lassign $region rx0 ry0 rx1 ry1
        set region_area [microns_area [expr {double($rx1 - $rx0) * ($ry1 - $ry0)}]]
    }
    set rectangle [microns_area [expr {double([$core dx]) * [$core dy]}]]
    list $core_area $cell_area $region_area $region_cells $rectangle [llength $points]
}

# ---- Figures ---------------------------------------------------------------
set failed 0
proc verdict {name fault detail} {
    if {$fault} {
        incr ::failed
        puts [format "FAIL  utilization  %-10s %s" $name $detail]
    } else {
        puts [format "PASS  utilization  %-10s %s" $name $detail]
    }
}

set stage     $::env(UTILIZATION_STAGE)
set start_file $::env(UTILIZATION_DIR)/$block.start
if {$stage eq "floorplan"} {
    file mkdir $::env(UTILIZATION_DIR)
    set out [open $start_file w]
    puts $out [measure floorplan]
    close $out
    exit
}
set in [open $start_file]
lassign [read $in] core_area start_cells region_area start_region rectangle corners
close $in
lassign [measure final] final_core final_cells final_region_area final_region - -
set start [expr {$start_cells / $core_area}]
set final [expr {$final_cells / $final_core}]
puts [format "utilization: %s core %.0f um2 over a %d-corner outline (%.0f um2 as a rectangle)" \
    $block $core_area $corners $rectangle]
puts [format "utilization: cells and macros %.0f um2 at the floorplan, %.0f um2 final, fill left out" \
    $start_cells $final_cells]

# The partition is sized at the starting utilization. The top is sized by
# its partitions and channels, and only its region above the notch is sized
# at the starting utilization.
if {$region_area == 0} {
    verdict start [expr {abs($start - $start_target) > $start_margin}] \
        [format "%.1f%% at the floorplan, %.0f%% planned" [expr {100 * $start}] [expr {100 * $start_target}]]
} else {
    verdict start [expr {$core_area >= $rectangle}] \
        [format "%.1f%% at the floorplan over the L, %.1f%% over its rectangle" \
            [expr {100 * $start}] [expr {100 * $start_cells / $rectangle}]]
    set region_final [expr {$final_region / $final_region_area}]
    verdict region [expr {$region_final > $start_target + $growth_limit}] \
        [format "%.1f%% final above the notch (%.0f um2), at most %.0f%%" \
            [expr {100 * $region_final}] $final_region_area [expr {100 * ($start_target + $growth_limit)}]]
}
verdict final [expr {$final > $start + $growth_limit}] \
    [format "%.1f%% final, at most %.0f points over the start" [expr {100 * $final}] [expr {100 * $growth_limit}]]

if {$failed} {
    error "utilization: $failed of the figures fail"
}
