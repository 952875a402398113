# ----------------------------------------------------------------------------
# eco_hold.tcl : rob_bank relaxed candidate hold ECO
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

# The start is the final database of release 1.0, and the result is written
# to this stage's own folder.
set eco_dir   $build_dir
set build_dir $::env(ECO_START)
load_stage final 1
set build_dir $eco_dir
set_wire_rc -clock -layer $clock_wire_layer
unset_case_analysis [get_ports $scan_en_port]

set block [ord::get_db_block]
set added {}
set touched {}

# Instance whose name matches a regular expression, exactly once
proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Net after the input buffer of a port
proc port_net {port} {
    set loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        error "eco: port $port does not end on one input buffer"
    }
    return [pin_net [lindex $loads 0] Y]
}

# Nets are named after the cell that drives them, with a suffix, since a
# netlist cannot give a net and an instance one name.
proc new_net {name} {
    lappend ::touched ${name}_net
    return [odb::dbNet_create [ord::get_db_block] ${name}_net]
}

proc new_cell {name master pins {flavor ASAP7_75t_L}} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${master}_$flavor] $name]
    dict for {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    lappend ::added $name
    return $cell
}

proc touch {net} {
    lappend ::touched [$net getName]
}

# ---- Candidate registers ---------------------------------------------------
set valid_flop [find_one {^u_tags\.relaxed_valid\$}]
set tag_flops {}
set pointer_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend tag_flops     [find_one [format {^u_tags\.relaxed_tag\\\[%d\\\]\$} $bit]]
    lappend pointer_flops [find_one [format {^u_tags\.pointer\\\[%d\\\]\$} $bit]]
}
set held_flops [concat $tag_flops $pointer_flops]

# ---- Signals the hold reads ------------------------------------------------
# Scan flops have QN only, so the compare takes the complement of the offered
# tag and matches on a difference.
set retire_valid_net [port_net retire_valid]
set retire_tag_nets  [lmap bit {0 1 2 3 4 5 6 7} { port_net "retire_tag\[$bit\]" }]
set valid_n_net      [pin_net $valid_flop QN]
set tag_n_nets       [lmap flop $tag_flops { pin_net $flop QN }]

# Complement of the partition reset, from the driver of the reset tree that
# stands nearest the candidate registers
set reset_flop [find_one {^reset\$}]
set centre_x 0
set centre_y 0
foreach flop [concat $valid_flop $held_flops] {
    lassign [$flop getLocation] x y
    set centre_x [expr {$centre_x + $x / 17.0}]
    set centre_y [expr {$centre_y + $y / 17.0}]
}
set reset_n_net ""
set best_distance 1e12
set frontier [list [pin_net $reset_flop QN] 1]
while {[llength $frontier]} {
    set next {}
    foreach {net inverted} $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} continue
            set output [pin_net $inst Y]
            set output_inverted [expr {[string match INV* $master] ? !$inverted : $inverted}]
            lappend next $output $output_inverted
            if {!$output_inverted} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set reset_n_net $output
            }
        }
    }
    set frontier $next
}
if {$reset_n_net eq ""} {
    error "eco: no complement of the reset found in its tree"
}
# A QN output is the complement already, in case the tree starts inverted.
puts "eco: reset complement [$reset_n_net getName], [format %.1f [microns $best_distance]] um from the registers"

foreach net [concat $retire_valid_net $retire_tag_nets $valid_n_net $tag_n_nets $reset_n_net] {
    touch $net
}
foreach flop $held_flops {
    touch [pin_net $flop QN]
}

# ---- Fill under the new cells ----------------------------------------------
# Fill is taken out only around the candidate registers, so the new cells go
# into free sites beside them and no other cell moves.
set window_margin [dbu 4.0]
set window_x0 1e12
set window_y0 1e12
set window_x1 -1e12
set window_y1 -1e12
foreach flop [concat $valid_flop $held_flops] {
    set box [$flop getBBox]
    set window_x0 [expr {min($window_x0, [$box xMin] - $window_margin)}]
    set window_y0 [expr {min($window_y0, [$box yMin] - $window_margin)}]
    set window_x1 [expr {max($window_x1, [$box xMax] + $window_margin)}]
    set window_y1 [expr {max($window_y1, [$box yMax] + $window_margin)}]
}
set fill_removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILL* $master] && ![string match DECAP* $master]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1} continue
    if {[$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} continue
    odb::dbInst_destroy $inst
    incr fill_removed
}
puts [format "eco: %d fill cells removed in %.2f %.2f %.2f %.2f" $fill_removed \
    [microns $window_x0] [microns $window_y0] [microns $window_x1] [microns $window_y1]]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -start_incremental

# ---- Offer taken -----------------------------------------------------------
set match_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [new_net eco_hold_match_$bit]
    new_cell eco_hold_match_$bit XOR2x1 [dict create \
        A [lindex $retire_tag_nets $bit] B [lindex $tag_n_nets $bit] Y $net]
    lappend match_nets $net
}
set low_net  [new_net eco_hold_match_low]
set high_net [new_net eco_hold_match_high]
new_cell eco_hold_match_low  AND4x1 [dict create A [lindex $match_nets 0] B [lindex $match_nets 1] \
    C [lindex $match_nets 2] D [lindex $match_nets 3] Y $low_net]
new_cell eco_hold_match_high AND4x1 [dict create A [lindex $match_nets 4] B [lindex $match_nets 5] \
    C [lindex $match_nets 6] D [lindex $match_nets 7] Y $high_net]
set taken_n_net [new_net eco_hold_taken_n]
new_cell eco_hold_taken_n NAND3x1 [dict create A $low_net B $high_net C $retire_valid_net Y $taken_n_net]

# ---- Hold ------------------------------------------------------------------
set valid_net [new_net eco_hold_valid]
new_cell eco_hold_valid INVx1 [dict create A $valid_n_net Y $valid_net]
set hold_early_net [new_net eco_hold_early]
new_cell eco_hold_early AND3x1 [dict create A $taken_n_net B $valid_net C $reset_n_net Y $hold_early_net]
set hold_net [new_net eco_hold]
new_cell eco_hold BUFx4 [dict create A $hold_early_net Y $hold_net]

# ---- Register inputs -------------------------------------------------------
# With the hold a register takes its own value, from QN through the NAND,
# and otherwise its release 1.0 input, which already holds the reset. That
# input ends the picker's longest path, so the last gate is SLVT.
set index 0
foreach flop $held_flops {
    set old_net [pin_net $flop D]
    set q_n_net [pin_net $flop QN]
    touch $old_net
    [$flop findITerm D] disconnect
    set keep_net [new_net eco_hold_keep_$index]
    set next_net [new_net eco_hold_next_$index]
    new_cell eco_hold_keep_$index NAND2x1 [dict create A $q_n_net B $hold_net Y $keep_net]
    new_cell eco_hold_next_$index OA21x2 [dict create A1 $hold_net A2 $old_net B $keep_net Y $next_net] ASAP7_75t_SL
    [$flop findITerm D] connect $next_net
    incr index
}
set old_net [pin_net $valid_flop D]
touch $old_net
[$valid_flop findITerm D] disconnect
set next_net [new_net eco_hold_next_valid]
new_cell eco_hold_next_valid OR2x2 [dict create A $old_net B $hold_net Y $next_net] ASAP7_75t_SL
[$valid_flop findITerm D] connect $next_net

# ---- Placement -------------------------------------------------------------
# Each new cell starts at the centre of the cells that it connects, and only
# the new cells move when the placement is legalized.
foreach name $added {
    set cell [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[lsearch -exact $added [$inst getName]] >= 0} continue
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        set x $centre_x
        set y $centre_y
    } else {
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
    }
    set x [expr {min(max($x, $window_x0), $window_x1)}]
    set y [expr {min(max($y, $window_y0), $window_y1)}]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
}

set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        lappend statuses $inst
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
foreach inst $statuses {
    $inst setPlacementStatus PLACED
}
check_placement

# ---- Route -----------------------------------------------------------------
# The nets whose pins changed lose their wires and are routed again.
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build_dir/eco_hold_drc.rpt

# ---- Fill ------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# ---- Final database --------------------------------------------------------
save_stage final

set channel [open $build_dir/eco_hold.txt w]
puts $channel "cells_added [llength $added]"
puts $channel "nets_touched [llength $touched]"
puts $channel "fill_removed $fill_removed"
foreach name $added {
    set cell [$block findInst $name]
    lassign [$cell getLocation] x y
    puts $channel [format "cell %s %s %.3f %.3f" $name [[$cell getMaster] getName] [microns $x] [microns $y]]
}
foreach name $touched {
    puts $channel "net $name"
}
close $channel

# ---- Reports ---------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_checks -path_delay max -through [get_pins eco_hold_next*/Y] -group_path_count 2
report_checks -path_delay max -through [get_pins eco_hold/Y]
report_checks -path_delay min -through [get_pins eco_hold*/Y] -group_path_count 2
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_mix
