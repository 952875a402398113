# ----------------------------------------------------------------------------
# grt.tcl : rob_top global route, repair and congestion map
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage cts 1
set_wire_rc -clock -layer $clock_wire_layer

# ---- Global route ----------------------------------------------------------
# The route is kept even with overflow, so that the map below shows where.
# It is judged here, before detailed routing starts.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion

# ---- Repair on global routes -----------------------------------------------
estimate_parasitics -global_routing
repair_timing -setup

# Hold with the scan enable high and low, as in the clock tree stage. The
# clock tree stage leaves its margin, so only real misses are mended here: at
# the full margin, estimates a few ps off padded 5,000 more ends, and the pads
# cost the output queue 80 ps of setup. Setup is repaired again after.
set_case_analysis 1 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $route_hold_margin
repair_timing -setup
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ---- Congestion map --------------------------------------------------------
# One line per gcell row: the highest usage over capacity of the routing
# layers, in percent, for the picture of the route. Blockages count as usage,
# so a layer that is exactly full is left out over a macro, and a gcell with
# every layer full (the notch) is written as -1.
proc write_congestion_map {file layers} {
    set block  [ord::get_db_block]
    set grid   [$block getGCellGrid]
    set tech   [ord::get_db_tech]
    set xs     [$grid getGridX]
    set ys     [$grid getGridY]
    set out    [open $file w]
    puts $out "die [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]"
    puts $out "cells [llength $xs] [llength $ys] [microns [lindex $xs 1]] [microns [lindex $ys 1]]"
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $out "macro [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
    set overflow 0
    for {set j 0} {$j < [llength $ys]} {incr j} {
        set row {}
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set x [lindex $xs $i]
            set y [lindex $ys $j]
            set inside 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside 1 }
            }
            set worst -1
            set full  0
            foreach name $layers {
                set layer [$tech findLayer $name]
                set capacity [$grid getCapacity $layer $i $j]
                set usage    [$grid getUsage $layer $i $j]
                if {$usage > $capacity} { incr overflow }
                if {$usage == $capacity} {
                    incr full
                    if {$inside} continue
                }
                if {$capacity > 0} {
                    set worst [expr {max($worst, round(100.0 * $usage / $capacity))}]
                } elseif {$usage > 0} {
                    set worst 200
                }
            }
            if {$full == [llength $layers]} {
                set worst -1
            }
            lappend row $worst
        }
        puts $out "row $row"
    }
    close $out
    puts "grt: $overflow gcell edges over capacity"
    return $overflow
}

set route_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= [[[ord::get_db_tech] findLayer $min_route_layer] getRoutingLevel] &&
        $level <= [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]} {
        lappend route_layers [$layer getName]
    }
}
write_congestion_map $build_dir/congestion_map.txt $route_layers

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
report_path_classes
report_design_area
report_cell_mix

save_stage grt
