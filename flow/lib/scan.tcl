# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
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

# ---- Chain stitching -------------------------------------------------------
# Flops are taken in bands of the given height from the top of the core, in
# alternate directions, starting at the right edge near the scan pins. The
# SDFH output is QN only, so the chain inverts at every stage.
proc stitch_scan_chain {scan_in scan_out band} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        [$block findBTerm $scan_in] connect $net
    }
    set count [link_scan_chain $net $scan_out $band]
    puts "scan: one chain of $count flops from $scan_in to $scan_out"
    return $count
}

# A level with partitions continues their chain: the first flop takes its scan
# input from the given output pin of the last partition.
proc stitch_scan_chain_after {inst_name pin_name scan_out band} {
    set block [ord::get_db_block]
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        error "scan: $inst_name/$pin_name drives no net"
    }
    set count [link_scan_chain $net $scan_out $band]
    puts "scan: one chain of $count flops from $inst_name/$pin_name to $scan_out"
    return $count
}

proc link_scan_chain {net scan_out band} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set band_dbu [dbu $band]
    set top [$core yMax]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {($top - $y) / $band_dbu}]
        set key [expr {$row % 2 ? $x : -$x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

    foreach entry $flops {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $net
        }
    }

    # The RTL ties the scan output low or drives it through a buffer; that
    # cell goes once nothing reads it.
    set out_term [$block findBTerm $scan_out]
    set old_net  [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} {
        set iterms [$old_net getITerms]
        if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
            odb::dbInst_destroy [[lindex $iterms 0] getInst]
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        } elseif {[$old_net getName] eq $scan_out} {
            # A net left with the port's name would read as a second driver of
            # the port in a netlist written from the layout.
            $old_net rename ${scan_out}_chain
        }
    }
    $out_term connect $net
    return [llength $flops]
}
