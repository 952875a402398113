# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap, clusters and chain stitching
# ----------------------------------------------------------------------------

# ---- Flop swap -------------------------------------------------------------
# Each DFFHQNxN becomes SDFHxN of the same flavour, with SE on the scan enable
# and SI left open until the chain is stitched. Instance names are kept.
proc swap_scan_flops {scan_en exclude} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
        set name [$inst getName]
        set kept 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} { set kept 1 }
        }
        if {$kept} continue
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# ---- Clusters --------------------------------------------------------------
# The flops are halved by count along the longer side of each part, as often
# as it takes to give the number of parts, so part sizes differ by at most
# one flop. parts must be a power of two.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_by_placement {flops parts} {
    if {$parts == 1} {
        return [list $flops]
    }
    set points [lmap inst $flops { concat [flop_center $inst] $inst }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set lower [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 2 }]
    set upper [lmap point [lrange $points $half end] { lindex $point 2 }]
    concat [split_by_placement $lower [expr {$parts / 2}]] \
           [split_by_placement $upper [expr {$parts / 2}]]
}

proc cluster_center {flops} {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [flop_center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}

# ---- Stitching -------------------------------------------------------------
# A cluster is taken in bands of the given height, in alternate directions,
# from the corner of its bounding box nearest the anchor point, so that its
# chain starts near the pin or latch that feeds it, or with end_at_anchor in
# the reverse order, so that it ends there. The SDFH output is QN
# only, so the chain inverts at every stage. Returns the last flop's output
# net.
proc stitch_cluster {flops net band anchor {end_at_anchor 0}} {
    set block [ord::get_db_block]
    set band_dbu [dbu $band]
    lassign $anchor anchor_x anchor_y
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [flop_center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set from_top  [expr {abs($anchor_y - $y_max) <= abs($anchor_y - $y_min)}]
    set from_left [expr {abs($anchor_x - $x_min) <= abs($anchor_x - $x_max)}]

    set entries {}
    foreach inst $flops x $xs y $ys {
        set row [expr {$from_top ? ($y_max - $y) / $band_dbu : ($y - $y_min) / $band_dbu}]
        set rightward [expr {($row % 2 == 0) == $from_left}]
        set key [expr {$rightward ? $x : -$x}]
        lappend entries [list $row $key $inst]
    }
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]
    if {$end_at_anchor} {
        set entries [lreverse $entries]
    }

    foreach entry $entries {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $net
        }
    }
    return $net
}

# The RTL ties a scan output low, drives it through a buffer or passes a
# partition's output to it. A tie or buffer goes once nothing reads it, and a
# net that keeps another driver is renamed, since a net left with the port's
# name would read as a second driver of the port in the layout's netlist.
proc connect_scan_output {port net} {
    set block [ord::get_db_block]
    set out_term [$block findBTerm $port]
    set old_net  [$out_term getNet]
    $out_term disconnect
    # A port buffer before the tie goes with it.
    while {$old_net ne "NULL"} {
        set iterms [$old_net getITerms]
        set next_net NULL
        if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] &&
            ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
            set driver [[lindex $iterms 0] getInst]
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next_net [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        } elseif {[$old_net getName] eq $port} {
            $old_net rename [string map {[ _ ] {}} $port]_chain
        }
        set old_net $next_net
    }
    $out_term connect $net
}

# One buffer at a scan port, as the port buffering gives every other port.
# The chains are stitched after it, so their ports are buffered here.
proc buffer_scan_port {port master} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    set net [$term getNet]
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set inner [odb::dbNet_create $block ${name}_buffered]
    if {[$term getIoType] eq "OUTPUT"} {
        $term disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        $term connect $inner
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    lassign [port_center $port] x y
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
}

proc port_center {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_input_net {port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {[ _ ] {}} $port]]
        $term connect $net
    }
    return $net
}

# ---- Partition chains ------------------------------------------------------
# Chain k runs from scan_in[k] through cluster k to scan_out[k].
proc stitch_partition_chains {scan_in scan_out chains band buffer} {
    set clusters [split_by_placement [scan_flops] $chains]
    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
        set flops [lindex $clusters $k]
        set anchor [port_center "$scan_in\[$k\]"]
        set net [stitch_cluster $flops [scan_input_net "$scan_in\[$k\]"] $band $anchor]
        connect_scan_output "$scan_out\[$k\]" $net
        buffer_scan_port "$scan_in\[$k\]" $buffer
        buffer_scan_port "$scan_out\[$k\]" $buffer
        lappend lengths [llength $flops]
        puts "scan: chain $k of [llength $flops] flops, $scan_in\[$k\] to $scan_out\[$k\]"
    }
    return $lengths
}

# ---- Top chains ------------------------------------------------------------
# Chain k leaves partition k / per_partition at its scan output k mod
# per_partition, passes a lockup latch clocked by the top's clock and open
# while it is high, and continues through one top segment to scan_out[k].
# The latch is fixed at the free site nearest the partition pin (spares.tcl).
# The segments are given to the chains in order of the shortest total run
# from the partition pin to the segment and from the segment to the port.
proc stitch_top_chains {partitions per_partition scan_out band latch_master clock_port buffer} {
    set block [ord::get_db_block]
    set chains [expr {[llength $partitions] * $per_partition}]
    set segments [split_by_placement [scan_flops] $chains]
    set clock_net [[$block findBTerm $clock_port] getNet]

    # Partition scan outputs and their positions
    set sources {}
    for {set k 0} {$k < $chains} {incr k} {
        set inst [$block findInst [lindex $partitions [expr {$k / $per_partition}]]]
        set iterm [$inst findITerm "$scan_out\[[expr {$k % $per_partition}]\]"]
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        set transform [odb::dbTransform]
        $transform setOrient [$inst getOrient]
        $transform setOffset [$inst getOrigin]
        set pin_box [odb::Rect]
        $pin_box init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $pin_box
        lappend sources [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }

    # Segment assignment
    set pairs {}
    for {set k 0} {$k < $chains} {incr k} {
        lassign [lindex $sources $k] iterm source_x source_y
        lassign [port_center "$scan_out\[$k\]"] port_x port_y
        for {set s 0} {$s < $chains} {incr s} {
            lassign [cluster_center [lindex $segments $s]] x y
            set run [expr {abs($x - $source_x) + abs($y - $source_y) + abs($x - $port_x) + abs($y - $port_y)}]
            lappend pairs [list $run $k $s]
        }
    }
    set chain_segment [dict create]
    set taken [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair run k s
        if {[dict exists $chain_segment $k] || [dict exists $taken $s]} continue
        dict set chain_segment $k $s
        dict set taken $s 1
    }

    # Latch and segment of each chain
    set latch_master [[ord::get_db] findMaster $latch_master]
    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
        lassign [lindex $sources $k] iterm source_x source_y
        set source_net [$iterm getNet]
        if {$source_net eq "NULL"} {
            set source_net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_out_$k"]
            $iterm connect $source_net
        }
        set port "$scan_out\[$k\]"

        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
        place_fixed_near $latch $source_x $source_y 5.0
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect $clock_net
        set latch_net [odb::dbNet_create $block "scan_lockup_${k}_q"]
        [$latch findITerm Q] connect $latch_net

        set flops [lindex $segments [dict get $chain_segment $k]]
        # The segment ends at the flop nearest its port, because the path from
        # that flop to the port is timed in function mode too, against the
        # port budget. The run from the latch to the segment's head is timed
        # in shift mode only.
        set net [stitch_cluster $flops $latch_net $band [port_center $port] 1]
        connect_scan_output $port $net
        buffer_scan_port $port $buffer
        lappend lengths [llength $flops]
        puts "scan: chain $k through [[$iterm getInst] getName]/[[$iterm getMTerm] getName], a lockup latch and [llength $flops] top flops to $port"
    }
    return $lengths
}
