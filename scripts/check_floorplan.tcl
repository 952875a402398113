# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# Reads build/<block>/place.odb. A file named by CHECK_CASE is sourced after
# the database, to damage it on purpose.

source flow/lib/common.tcl

read_views
read_db $build_dir/place.odb
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set die     [$block getDieArea]
set failed  0
set checked 0

proc verdict {name faults detail} {
    incr ::checked
    if {$faults} {
        incr ::failed
        puts [format "FAIL  %-16s %s" $name $detail]
    } else {
        puts [format "PASS  %-16s %s" $name $detail]
    }
}

proc is_physical_only {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# ---- Utilization -----------------------------------------------------------
# The core was sized at the starting utilization. Scan flops and repair may
# add at most 12 points before the clock tree.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$core_utilization != 0.53 || $utilization < $core_utilization || $utilization > $core_utilization + 0.12}] \
    [format "%.1f%% placed, %.0f%% at the start" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# ---- Macros ----------------------------------------------------------------
# Every SRAM of the row plan stands in its orientation, flush with the bottom
# core edge, in left-to-right order.
set faults 0
set order {}
foreach item $sram_row {
    if {$item eq "gap"} continue
    lassign $item master index orientation
    set inst [lindex [insts_of_master $master] $index]
    if {$inst eq ""} {
        puts "  missing $master $index"
        incr faults
        continue
    }
    if {[$inst getOrient] ne $orientation} {
        puts "  [$inst getName] is [$inst getOrient], planned $orientation"
        incr faults
    }
    if {[[$inst getBBox] yMin] != [$core yMin]} {
        puts "  [$inst getName] is not flush with the bottom core edge"
        incr faults
    }
    lappend order [[$inst getBBox] xMin]
}
if {$order ne [lsort -integer $order]} {
    puts "  SRAM order differs from the row plan"
    incr faults
}
verdict macros $faults "[llength $order] SRAMs in the row plan"

# ---- Keep-outs -------------------------------------------------------------
set faults 0
set halo [dbu $macro_halo]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            if {$faults < 5} {
                puts "  [$inst getName] inside the keep-out of [$macro getName]"
            }
            incr faults
        }
    }
}
verdict keep-outs $faults [format "%.1f um around each SRAM" $macro_halo]

# ---- Pin sides -------------------------------------------------------------
set faults 0
set pins 0
dict for {side patterns} $pin_sides {
    set layer [expr {$side in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
    foreach name [ports_matching $patterns] {
        incr pins
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                set on_side [switch $side {
                    left   { expr {[$box xMin] == [$die xMin]} }
                    right  { expr {[$box xMax] == [$die xMax]} }
                    top    { expr {[$box yMax] == [$die yMax]} }
                    bottom { expr {[$box yMin] == [$die yMin]} }
                }]
                if {!$on_side || [[$box getTechLayer] getName] ne $layer} {
                    if {$faults < 5} {
                        puts "  $name is not on the $side edge on $layer"
                    }
                    incr faults
                }
            }
        }
    }
}
verdict pin-sides $faults "$pins signal pins"

# ---- Routing layers --------------------------------------------------------
set faults 0
set tech [ord::get_db_tech]
if {[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] ne $max_route_layer} {
    puts "  top routing layer is not $max_route_layer"
    incr faults
}
if {$max_route_layer ne "M6"} {
    puts "  the flow routes above M6"
    incr faults
}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $max_route_layer} {
                incr faults
            }
        }
    }
}
verdict routing-layers $faults "$min_route_layer to $max_route_layer, supply pins on $max_route_layer"

# ---- Scan chains -----------------------------------------------------------
# Chain k runs from scan_in[k] through its scan flops to scan_out[k], every
# scan flop is on one chain, the chains differ by at most one flop, and every
# scan enable pin hangs on the scan enable port. The scan pins stand on the
# top edge, one of the two that face the top's rows at every instance.
set faults 0
set seen [dict create]

# Repair may put buffers or inverter pairs into a chain, so the next flop is
# searched through them.
proc next_scan_flop {net} {
    set nets [list $net]
    set reached [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $inst $net]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ni $reached} {
                        lappend nets [$output getNet]
                        lappend reached [$output getNet]
                    }
                }
            }
        }
    }
    return [list "" $reached]
}

set lengths {}
set chain 0
while {[set in_term [$block findBTerm "$scan_in_port\[$chain\]"]] ne "NULL"} {
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set length 0
    set net [$in_term getNet]
    set reached {}
    while {$net ne "NULL"} {
        lassign [next_scan_flop $net] next reached
        if {$next eq "" || [dict exists $seen [$next getName]]} break
        dict set seen [$next getName] $chain
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$out_term eq "NULL" || [$out_term getNet] ni $reached} {
        puts "  chain $chain does not end at $scan_out_port\[$chain\]"
        incr faults
    }
    foreach term [list $in_term $out_term] {
        if {$term eq "NULL"} continue
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] != [$die yMax]} {
                    puts "  [$term getName] is not on the top edge"
                    incr faults
                }
            }
        }
    }
    lappend lengths $length
    incr chain
}
if {$chain != $scan_chains} {
    puts "  $chain chains, planned $scan_chains"
    incr faults
}

set scan_flops 0
set enable_faults 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} { set excluded 1 }
        }
        if {!$excluded} {
            puts "  [$inst getName] is not a scan flop"
            incr faults
        }
    }
    if {![string match SDF* $name]} continue
    incr scan_flops
    set driver_net [[$inst findITerm SE] getNet]
    while {$driver_net ne "NULL" && [$driver_net getBTerms] eq ""} {
        set source ""
        foreach iterm [$driver_net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} break
        set driver_net [[lindex [lmap term [$source getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
    }
    if {$driver_net eq "NULL" || [[lindex [$driver_net getBTerms] 0] getName] ne $scan_en_port} {
        incr enable_faults
    }
}
set on_chains [dict size $seen]
if {$on_chains != $scan_flops} {
    puts "  the chains hold $on_chains of $scan_flops scan flops"
    incr faults
}
set longest  [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
if {$longest - $shortest > 1} {
    puts "  the chains differ by [expr {$longest - $shortest}] flops"
    incr faults
}
if {$enable_faults} {
    puts "  $enable_faults scan enable pins do not reach $scan_en_port"
    incr faults
}
verdict scan-chains $faults "$chain chains of [join $lengths {, }] flops, longest $longest, pins on the top edge"

# ---- Threshold mix ---------------------------------------------------------
# The leakage budget allows SLVT on at most a quarter of the cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
verdict slvt-share [expr {$share > 25.0}] [format "%.1f%% of %d cells" $share $cells]

# ---- Verdict ---------------------------------------------------------------
puts "$failed of $checked checks failed"
if {$failed} {
    error "floorplan check failed"
}
