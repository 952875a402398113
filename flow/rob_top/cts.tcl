# ----------------------------------------------------------------------------
# cts.tcl : rob_top clock tree, timing and hold repair
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage place
set_wire_rc -clock -layer $clock_wire_layer

# ---- SRAM clock pins -------------------------------------------------------
# The tree builder puts SRAMs on the partitions' macro tree, well ahead of the
# flops that read them. Their clock pins are taken off the clock net here and
# joined to the register tree once it is built.
set sram_clock_pins {}
foreach inst [insts_of_master $sram_master] {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
}

# ---- Lockup latches --------------------------------------------------------
# A lockup latch only has to open within half the shift period of its bank
# chain, so it needs no balancing. Left on the clock net, the 16 latches at
# the banks' scan pins made the tree two levels deeper and every register
# about 50 ps later. The latches are joined to the tree once it is built.
set latch_clock_pins {}
foreach inst [insts_of_master $lockup_latch] {
    set iterm [$inst findITerm CLK]
    lappend latch_clock_pins $iterm
    $iterm disconnect
}

# ---- Tree ------------------------------------------------------------------
# The partitions' clock pins are balanced against the insertion delay that
# their Liberty views give.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -max_skew $clock_max_skew

# ---- SRAMs on the register tree --------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree
# net the given number of levels above the nearest leaf. Loaded straight onto
# a leaf, the four SRAMs ran 200 ps behind their flops, and one
# level up still 100 ps behind the ordering flops that read them.
set leaf_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            dict set leaf_buffers [$driver getName] $driver
        }
    }
}

foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest NULL
    set span 0
    foreach driver [dict values $leaf_buffers] {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "NULL" || $distance < $span} {
            set nearest $driver
            set span    $distance
        }
    }
    set driver $nearest
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { set parent [$input getNet] }
        }
        foreach pin [$parent getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
    }
    $iterm connect $parent
    set buffer_x [expr {[microns $pin_x] + $sram_clock_offset}]
    insert_buffer -buffer_cell $sram_clock_cell \
        -load_pins [get_pins "[$sram getName]/$sram_clock_pin"] \
        -location [list $buffer_x [microns $pin_y]] \
        -buffer_name sram_clock -net_name sram_clock
    puts [format "cts: %s/%s from %s, beside leaf %s %.1f um away" [$sram getName] \
        $sram_clock_pin [$parent getName] [$nearest getName] [microns $span]]
}

# The latches of one partition stand together beside its scan pins, often far
# from any top register: the lower banks' pins face the row channel, where
# the nearest leaf net lay 137 to 150 um away and the latch clocks read 110 ps
# of slew at TT against 60. Each group gets a buffer of its own beside it, of
# the size of the nearest leaf buffer, fed from the tree net one level above
# that leaf, and through a chain of repeaters when that net's driver is
# farther than the reach. The latches need no balancing.
set latch_groups {}
foreach iterm $latch_clock_pins {
    set latch [$iterm getInst]
    set partition ""
    foreach pin [[[$latch findITerm D] getNet] getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} { set partition [[$pin getInst] getName] }
    }
    dict lappend latch_groups $partition $iterm
}
# A leaf behind a clock gate would close the latch in capture whenever its
# gate's enable is low, so only leaves that the clock reaches through
# buffers alone are taken.
proc ungated_leaf {driver} {
    while {1} {
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set source [[$input getNet] getFirstOutput]
        if {$source eq "NULL"} { return 1 }
        set driver [$source getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    }
}

dict for {partition iterms} $latch_groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set group_x [expr {$sum_x / [llength $iterms]}]
    set group_y [expr {$sum_y / [llength $iterms]}]
    set nearest NULL
    set span 0
    foreach driver [dict values $leaf_buffers] {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {($nearest eq "NULL" || $distance < $span) && [ungated_leaf $driver]} {
            set nearest $driver
            set span    $distance
        }
    }
    foreach input [$nearest getITerms] {
        if {[$input isInputSignal]} { set parent [$input getNet] }
    }
    set loads {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend loads [get_pins "[[$iterm getInst] getName]/CLK"]
    }
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins $loads \
        -location [list [microns $group_x] [microns $group_y]] \
        -buffer_name scan_latch_clock -net_name scan_latch_clock
    puts [format "cts: %d lockup latches of %s from %s, beside leaf %s %.1f um away" \
        [llength $iterms] $partition [$parent getName] [$nearest getName] [microns $span]]
}

# ---- Feeds of the SRAM and latch buffers -----------------------------------
# Routed, the latch buffers read up to 97 ps of slew at SS on inputs 155 um
# from their feed, and the SRAM clock buffers 81 to 83 ps on a BUFx12 feed
# that carries all four, against 80. A latch feed longer than the reach gets
# repeaters at equal steps, and the SRAM feed's driver is sized up.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match scan_latch_clock* [$inst getName]]} continue
    set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set span  [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    set steps [expr {int(ceil($span / $latch_feed_reach))}]
    set load  [$inst getName]
    for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
        set share [expr {double($step) / $steps}]
        insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [get_pins $load/A] \
            -location [list [microns [expr {$driver_x + ($x - $driver_x) * $share}]] \
                            [microns [expr {$driver_y + ($y - $driver_y) * $share}]]] \
            -buffer_name scan_latch_feed -net_name scan_latch_feed
        set load [[[[[[$block findInst $load] findITerm A] getNet] getFirstOutput] getInst] getName]
    }
    puts [format "cts: %s fed from %s %.1f um away, %d repeaters" [$inst getName] [$driver getName] $span [expr {$steps - 1}]]
}
foreach inst [$block getInsts] {
    if {![string match sram_clock* [$inst getName]]} continue
    set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne $sram_feed_cell} {
        replace_cell [get_cells [$driver getName]] $sram_feed_cell
    }
}

detailed_placement
set_propagated_clock [all_clocks]

# ---- Constraints behind the tree -------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# ---- Repair ----------------------------------------------------------------
# A tree buffer in the channel between the partitions drove two others
# above and below u_bank1, and its far input read 114 ps of clock slew at
# SS, so no clock wire is left longer than the reach without a buffer.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_reach
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Hold is repaired once with the scan enable high, for the shift paths, and
# once with it low. Left free, it would pad every scan enable pin too, and no
# mode times those.
set_case_analysis 1 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_en_port]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ---- Gates -----------------------------------------------------------------
check_macros
check_supplies -dont_require_terminals

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5
foreach iterm $sram_clock_pins {
    report_checks -path_delay max -from [get_pins "[[$iterm getInst] getName]/$sram_clock_pin"]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_path_classes
report_design_area
report_cell_mix

save_stage cts
