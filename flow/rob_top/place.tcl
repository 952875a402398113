# ----------------------------------------------------------------------------
# place.tcl : rob_top scan, global placement and repair
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl

read_views
read_db $build_dir/floorplan.odb
read_constraints_strict

# ---- Scan flops ------------------------------------------------------------
swap_scan_flops $scan_en_port $scan_exclude
global_connect

# ---- Line merge by column --------------------------------------------------
# Synthesis merges each line bit in an AO32 that feeds the C input of an
# AO221 or AO331, and each gate pairs a left bank with a right one, so every
# bit crossed the column channel twice. The AND terms are exchanged so that
# one gate merges u_bank0 and u_bank2 and the other u_bank1 and u_bank3.
# Each bit then crosses once, and the function is unchanged.
set line_side [dict create]
foreach {name side} {u_bank0 left u_bank1 right u_bank2 left u_bank3 right} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match line_* [[$iterm getMTerm] getName]]} {
            dict set line_side [$net getName] $side
        }
    }
}

# Side and distinct nets of one AND term
proc merge_term {inst pins} {
    set side ""
    set nets {}
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        if {$net ni $nets} { lappend nets $net }
        if {[dict exists $::line_side [$net getName]]} {
            set side [dict get $::line_side [$net getName]]
        }
    }
    list $side $nets
}

# Terms into slots of one gate, the widest term into the widest slot
proc fill_slots {slots terms} {
    set slots [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $slots]
    set terms [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $terms]
    foreach slot $slots term $terms {
        if {[llength [lindex $term 1]] > [llength [lindex $slot 1]]} { return {} }
    }
    list $slots $terms
}

# An AO33 of the same threshold flavour in place of an AO32, with its output
# net and name
proc widen_merge_gate {inst} {
    set block [ord::get_db_block]
    set flavour [regsub {^AO32x\d+} [[$inst getMaster] getName] {}]
    set master [[ord::get_db] findMaster "AO33x2$flavour"]
    set name [$inst getName]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    set wide [odb::dbInst_create $block $master $name]
    [$wide findITerm Y] connect $output
    return $wide
}

set second_slots {AO221x* {{A1 A2} {B1 B2}} AO331x* {{A1 A2 A3} {B1 B2 B3}}}
set rewired 0
set widened 0
foreach second [concat [insts_of_master AO221x*] [insts_of_master AO331x*]] {
    set link [[$second findITerm C] getNet]
    if {$link eq "NULL" || [llength [$link getITerms]] != 2} continue
    set driver [$link getFirstOutput]
    if {$driver eq "NULL"} continue
    set first [$driver getInst]
    if {![string match AO32x* [[$first getMaster] getName]]} continue
    dict for {pattern pin_sets} $second_slots {
        if {[string match $pattern [[$second getMaster] getName]]} break
    }
    set slots [list [list $first {A1 A2 A3}] [list $first {B1 B2}]]
    foreach pins $pin_sets {
        lappend slots [list $second $pins]
    }
    set terms [lmap slot $slots { merge_term {*}$slot }]
    set sides [lmap term $terms { lindex $term 0 }]
    if {[lsort $sides] ne {left left right right} || [lrange $sides 0 1] eq {left left}} continue
    set left_terms  [lsearch -all -inline -index 0 $terms left]
    set right_terms [lsearch -all -inline -index 0 $terms right]
    set right [fill_slots [lrange $slots 2 3] $right_terms]
    set left  [fill_slots [lrange $slots 0 1] $left_terms]
    if {$right eq {}} continue

    # Two left terms of three inputs do not fit the AO32, whose second term
    # has two. It becomes an AO33, so that the left banks still merge in the
    # first gate. Merged in the second gate, whose output goes to the host
    # line register above u_bank1, the lower left bank's line wires ran
    # sideways through the row channel and overflowed it.
    if {$left eq {}} {
        set wide_slots [list [list $first {A1 A2 A3}] [list $first {B1 B2 B3}]]
        set flavour [regsub {^AO32x\d+} [[$first getMaster] getName] {}]
        if {[[ord::get_db] findMaster "AO33x2$flavour"] eq "NULL"} continue
        if {[fill_slots $wide_slots $left_terms] eq {}} continue
        set first [widen_merge_gate $first]
        set right [fill_slots [lrange $slots 2 3] $right_terms]
        set left  [fill_slots [list [list $first {A1 A2 A3}] [list $first {B1 B2 B3}]] $left_terms]
        incr widened
    }
    foreach {placed} [list $left $right] {
        foreach slot [lindex $placed 0] term [lindex $placed 1] {
            lassign $slot inst pins
            set nets [lindex $term 1]
            set index 0
            foreach pin $pins {
                set iterm [$inst findITerm $pin]
                $iterm disconnect
                $iterm connect [lindex $nets [expr {min($index, [llength $nets] - 1)}]]
                incr index
            }
        }
    }
    incr rewired
}
puts "merge: $rewired line merge gate pairs rewired by column, $widened first gates widened to AO33"

# The lower banks' line data rise straight over the upper banks on M7 to their
# merge gates in the host strip. Left free, the repairs buffered them in the
# channels, the only rows on the way, and drew the wires sideways through the
# channels. A riser of about 140 um on M7 stays under the slew limit unbuffered.
set lower_lines {}
foreach name {u_bank2 u_bank3} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match line_data* [[$iterm getMTerm] getName]]} {
            lappend lower_lines [$net getName]
        }
    }
}
set_dont_touch [get_nets $lower_lines]

# ---- Channel blockages -----------------------------------------------------
# The channels between the partitions are kept for wires while the cells are
# spread. Left open, they drew the output queue's bank multiplexers to their
# crossing, where the lower banks' line wires then overflowed.
set banks {}
foreach name $partition_order {
    dict set banks $name [[[ord::get_db_block] findInst $name] getBBox]
}
set upper_left  [dict get $banks u_bank0]
set lower_left  [dict get $banks u_bank2]
set lower_right [dict get $banks u_bank3]
set channel_blockages [list \
    [odb::dbBlockage_create [ord::get_db_block] [$lower_left xMin] [$lower_left yMax] \
        [$lower_right xMax] [$upper_left yMin]] \
    [odb::dbBlockage_create [ord::get_db_block] [$lower_left xMax] [$lower_left yMin] \
        [$lower_right xMin] [$upper_left yMax]]]
foreach blockage $channel_blockages {
    $blockage setSoft
}

# ---- First placement -------------------------------------------------------
global_placement -density $place_density

# One buffer at each port, so that the pin drives or loads one cell. The
# port buffering skips the scan enable and test mode under case analysis,
# so both are freed for it. Left free during timing-driven placement, their
# unbuffered nets read -1.7 ns and drew the weights away from the register
# port and the output queue.
set test_ports [get_ports [list $scan_en_port test_mode]]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
set_case_analysis 0 $test_ports

# ---- Timing-driven placement -----------------------------------------------
# Routability-driven as well, since without it the weighted nets packed the
# mouths of the row channel and of the column under the host strip, and
# global routing overflowed there by over 4,000 (top 1% of the estimate at
# 2.5 times the target, against 1.3 with it).
global_placement -incremental -timing_driven -routability_driven -density $place_density

# ---- Scan chains -----------------------------------------------------------
# The chains are stitched once the cells have their places. Stitched before
# the timing-driven placement, the long links from the banks' scan pins and
# to the scan outputs on the right edge drew register port, allocator and
# ordering flops out of the upper left region.
stitch_top_chains $partition_order $partition_chains $scan_out_port $scan_band $lockup_latch clk $port_buffer
global_connect

# Repair buffers may stand in the channels.
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# The estimates leave out nets held constant by case analysis, so the test
# nets are freed before them. Estimated while held, the test_mode net to the
# four banks stayed unbuffered, and sign-off read 1.4 ns of slew on it.
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# Later setup repairs took port buffers out, and may strip the test trees,
# whose nets are constant under case analysis. The port nets and both test
# trees are kept.
set clock_port clk
foreach port [get_ports -filter "direction != inout"] {
    if {[get_name $port] ne $clock_port} {
        set_dont_touch [get_nets -of_objects $port]
    }
}
proc keep_buffer_tree {net} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        if {![string match BUF* [get_property $inst ref_name]]} continue
        set_dont_touch $inst
        keep_buffer_tree [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
}

foreach port $test_ports {
    keep_buffer_tree [get_nets -of_objects $port]
}
repair_timing -setup
detailed_placement

# The first pass starts a whole period short at the output queue's bank
# multiplexers and gives up near -100 ps. A second pass from there meets.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ---- Gates -----------------------------------------------------------------
check_constraints
check_macros
check_supplies -dont_require_terminals

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_path_classes
report_worst_slack -min
report_design_area
report_cell_mix

save_stage place
