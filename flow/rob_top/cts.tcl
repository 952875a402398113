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
# about 50 ps later. Each latch is joined after the tree to the clock net of
# the nearest top register whose clock no gate stops.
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
# Each SRAM gets a buffer of its own, of the size of the nearest leaf buffer,
# fed from the tree net the given number of levels above that leaf. Loaded
# straight onto a leaf, the four SRAMs ran 200 ps behind their flops, and one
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
    insert_buffer -buffer_cell [[$nearest getMaster] getName] \
        -load_pins [get_pins "[$sram getName]/$sram_clock_pin"] \
        -location [list $buffer_x [microns $pin_y]] \
        -buffer_name sram_clock -net_name sram_clock
    puts [format "cts: %s/%s from %s, beside leaf %s %.1f um away" [$sram getName] \
        $sram_clock_pin [$parent getName] [$nearest getName] [microns $span]]
}

foreach iterm $latch_clock_pins {
    lassign [[$iterm getInst] getLocation] latch_x latch_y
    set nearest NULL
    set span 0
    foreach inst [insts_of_master SDFH*] {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $latch_x) + abs($y - $latch_y)}]
        if {$nearest eq "NULL" || $distance < $span} {
            set nearest $inst
            set span    $distance
        }
    }
    $iterm connect [[$nearest findITerm CLK] getNet]
    puts [format "cts: %s/CLK on the clock net of %s, %.1f um away" \
        [[$iterm getInst] getName] [$nearest getName] [microns $span]]
}

detailed_placement
set_propagated_clock [all_clocks]

# ---- Constraints behind the tree -------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# ---- Repair ----------------------------------------------------------------
estimate_parasitics -placement
repair_clock_nets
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
