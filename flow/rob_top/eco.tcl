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

# ---- Register port read data -----------------------------------------------
# The write data paths into the read data flops stayed 2 ps short after four
# rounds of R10. Where they still miss, a buffer ahead of their clock pins on
# each leaf moves them later. They drive only their ports, with +152 ps to
# spare, and took +17 ps of hold at FF. A BUFx2 put them 59 ps after the mean
# arrival, over the 50 ps that port registers may stand from it, so the
# buffer is a fast one.
set read_data_flops      [get_cells -filter "ref_name =~ SDF*" {u_regs.ahb_hrdata*}]
set read_data_clock_cell BUFx4_ASAP7_75t_SL
set read_data_misses     [find_timing_paths -path_delay max -corner slow -slack_max 0 -to $read_data_flops]
if {[get_cells -quiet read_data_clock*] eq "" && $read_data_misses ne ""} {
    set leaves {}
    foreach flop $read_data_flops {
        set clock_pin [get_pins [get_name $flop]/CLK]
        dict lappend leaves [get_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    dict for {leaf pins} $leaves {
        insert_buffer -buffer_cell $read_data_clock_cell -load_pins $pins \
            -buffer_name read_data_clock -net_name read_data_clock
    }
    puts "eco: read data clock delayed on [dict size $leaves] leaves"
}

# ---- Clock gate enables from input ports -----------------------------------
# The output queue's control flops are placed near the ordering logic, so the
# path from host_line_ready ran about 150 um to the enable logic beside them
# and 150 um back to the clock gates under its own pin, and repair left it
# 13 to 26 ps short. The gates on each such path are moved to the clock gates
# they enable. Their other inputs come from flops, which have the cycle to
# cover the same wire. The paths are found on sign-off's parasitics, and
# the gates are moved after the repair, which could not see the new wires.
# The nets of a moved gate are routed again.
set enable_paths [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                      -from [all_inputs] -group_path_count 200 -endpoint_path_count 1]
set enable_cells [dict create]
foreach path $enable_paths {
    set endpoint [get_property $path endpoint]
    if {[get_full_name $endpoint] eq "" || ![string match */ENA [get_full_name $endpoint]]} continue
    set gate [[ord::get_db_block] findInst [get_name [get_cells -of_objects $endpoint]]]
    lassign [$gate getLocation] gate_x gate_y
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} continue
        set name [get_name [get_cells -of_objects $pin]]
        dict lappend enable_cells $name [list $gate_x $gate_y]
    }
}

# ---- Hold pads on setup misses ---------------------------------------------
# Earlier stages padded hold on estimates and on their own reference pin for
# the port budgets, and on sign-off's parasitics many of those pads sit on
# paths that miss setup with 30 to 50 ps of hold to spare at FF. A pad there
# is removed while every path through it keeps the given hold slack; each
# removal takes 8 to 13 ps of it.
set pad_names {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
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
puts "eco: $removed of [dict size $pad_names] hold pads on setup misses removed"

set slew_reports [glob -nocomplain [file dirname $eco_spef_dir]/timing/*/*/max_slew.rpt]
set slew_drivers {}
foreach report $slew_reports {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set slew_drivers [get_name [get_cells -of_objects $driver]] 1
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

# ---- Repair ----------------------------------------------------------------
repair_timing -setup -setup_margin $eco_setup_margin
set_case_analysis 1 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $eco_hold_margin

# ---- Enable gates to their clock gates -------------------------------------
set moved_nets [dict create]
dict for {name places} $enable_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} continue
    set sum_x 0
    set sum_y 0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set moved_nets [$net getName] $net
        }
    }
}
if {[dict size $enable_cells]} {
    detailed_placement
    dict for {name net} $moved_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $enable_cells] gates on clock gate enable paths moved, [dict size $moved_nets] nets routed again"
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
report_design_area
report_cell_mix
