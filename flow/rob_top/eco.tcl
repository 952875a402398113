# ----------------------------------------------------------------------------
# eco.tcl : rob_top timing round on sign-off parasitics
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage final 1
set_wire_rc -clock -layer $clock_wire_layer

# ---- Sign-off parasitics ---------------------------------------------------
# The layout tool's own extraction put setup and hold tens of ps away from
# sign-off at this level, so the round is repaired on the parasitics of the
# last sign-off timing run. Nets that the round changes fall back to
# estimates. ECO_SPEF_DIR names the parasitics of a run written elsewhere.
if {[info exists ::env(ECO_SPEF_DIR)]} {
    set eco_spef_dir $::env(ECO_SPEF_DIR)
}
read_spef -corner slow $eco_spef_dir/SS.spef
read_spef -corner fast $eco_spef_dir/FF.spef

# Port budgets count from the mean clock arrival, which the constraints
# took on estimates. Read once more on sign-off's parasitics, the worst
# setup slack came within 1 ps of sign-off's, against 15 ps before.
read_sdc $flow_sdc
report_worst_slack -max
report_worst_slack -min
report_tns
report_path_classes

# ---- Slew -------------------------------------------------------------------
# No repair_design here: against its own margins it buffered 3,200 nets that
# sign-off passed, and the slow buffers cost 80 ps on the long bank inputs.
# Only the drivers of the pins that sign-off's last run read over the slew
# limit are sized up, to the next drive of the same function.
proc next_drive {master} {
    if {![regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> stem drive fast flavor]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells */${stem}x*_$flavor] {
        set name [get_name $cell]
        if {![regexp {x(\d+)f?_} $name -> other]} continue
        if {$other > $drive && ($best eq "" || $other < $best_drive)} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

remove_fillers
global_route -start_incremental

# ---- Hold pads under the setup margin --------------------------------------
# Earlier stages padded hold on estimates and on their own reference pin for
# the port budgets, and on sign-off's parasitics many of those pads sit on
# paths under the setup margin with 30 to 50 ps of hold to spare at FF. A pad
# there is removed while every path through it keeps the given hold slack;
# each removal takes 8 to 13 ps of it.
set pad_names {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_name [get_cells -of_objects $pin]]
        if {[string match hold* $name]} {
            dict set pad_names $name 1
        }
    }
}
set removed 0
foreach name [dict keys $pad_names] {
    set pad [get_cells -quiet $name]
    if {$pad eq ""} continue
    set output [get_pins -of_objects $pad -filter "direction == output"]
    set hold_path [find_timing_paths -path_delay min -corner fast -through $output]
    if {$hold_path eq "" || [get_property [lindex $hold_path 0] slack] < $eco_pad_keep} continue
    remove_buffers $name
    incr removed
}
puts "eco: $removed of [dict size $pad_names] hold pads on paths under the setup margin removed"

set slew_reports [glob -nocomplain [file dirname $eco_spef_dir]/timing/*/*/max_slew.rpt]
set slew_drivers {}
set slew_block_pins {}
foreach report $slew_reports {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set driver_name [get_name [get_cells -of_objects $driver]]
            if {[[[[ord::get_db_block] findInst $driver_name] getMaster] isBlock]} {
                dict set slew_block_pins [get_full_name $driver] [get_name [get_nets -of_objects $pin]]
            } else {
                dict set slew_drivers $driver_name 1
            }
        }
    }
    close $channel
}
foreach name [dict keys $slew_drivers] {
    set inst   [get_cells $name]
    set master [get_property $inst ref_name]
    set larger [next_drive $master]
    if {$larger eq ""} {
        puts "eco: slew driver $name ($master) has no larger drive"
        continue
    }
    puts "eco: slew driver $name $master -> $larger"
    set kept [[[ord::get_db_block] findInst $name] isDoNotTouch]
    if {$kept} { unset_dont_touch $inst }
    replace_cell $inst $larger
    if {$kept} { set_dont_touch $inst }
}

# A partition's output cannot be sized. Its net gets a buffer at the pin,
# which drives the rest of the wire. The lower banks' line risers are under
# dont_touch, which is lifted for that net alone.
set eco_slew_buffer BUFx4_ASAP7_75t_L
foreach pin_name [dict keys $slew_block_pins] {
    set net_name [dict get $slew_block_pins $pin_name]
    set box [[[ord::get_db_block] findITerm $pin_name] getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[[[ord::get_db_block] findNet $net_name] isDoNotTouch]} {
        unset_dont_touch [get_nets $net_name]
    }
    insert_buffer -net $net_name -buffer_cell $eco_slew_buffer -location $location \
        -buffer_name eco_slew -net_name eco_slew
    puts "eco: slew at partition pin $pin_name, buffer at $location"
}

# ---- Capture flops ---------------------------------------------------------
# The scan flops are RVT, whose setup time at SS is 10 to 15 ps longer than
# that of the SLVT cell of the same layout. A flop that ends a path under the
# setup margin takes the SLVT cell, which needs no new wires.
set swapped 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(SDF\w+)_ASAP7_75t_R$} $master -> stem]} continue
    replace_cell $cell ${stem}_ASAP7_75t_SL
    incr swapped
}
puts "eco: $swapped capture flops under the setup margin swapped to SLVT"

# ---- Repair ----------------------------------------------------------------
# Hold is repaired only where sign-off's parasitics read it under the margin.
# Run on a block that meets it, the repair pads a couple of thousand ends
# against coupling that sign-off does not count.
# Paths into the lockup latches borrow and read zero slack, which no repair
# raises, and the repair stopped on them with the register port 3 ps under
# the margin. They are left out of this session's repair only; flat timing
# holds the borrow that the latches have left.
set_false_path -to [get_pins -quiet scan_lockup_*/D]

# The top's core is less than half full, so area is cheap here. At the
# default price the repair took back its changes with the register port
# 3 ps under the margin, since 1% of the period was then worth 2.7% of area.
set_opt_config -effort high -area_per_period 20
repair_timing -setup -setup_margin $eco_setup_margin
foreach scan_en {1 0} {
    set_case_analysis $scan_en [get_ports $scan_en_port]
    if {[sta::worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
}

detailed_placement
check_placement

# ---- Route -----------------------------------------------------------------
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build_dir/eco_drc.rpt

# ---- Fill ------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
check_supplies -dont_require_terminals

save_stage final

# ---- Reports ---------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_tns
report_path_classes
report_design_area
report_cell_mix
