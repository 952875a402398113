# ----------------------------------------------------------------------------
# diag_repair.tcl : rob_top repair cells, their nets and setup paths
# ----------------------------------------------------------------------------

# Repair cells are judged at the setup corner.
set ::env(DIAG_CORNER) SS
source scripts/diag_clock_load.tcl

set block [ord::get_db_block]
set repair_names {^(rebuffer|remap|split|gate_clone|clone|load_slew|max_cap|max_length|fanout|wire|input|output)\d+$}
file mkdir $out/repair

proc pin_label {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc area {master} {
    format %.4f [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ---- Outline --------------------------------------------------------------
write_outline $out/repair/outline.tsv

# ---- Instances -------------------------------------------------------------
set stream [open $out/repair/instances.tsv w]
puts $stream [join {instance master x y area_um2} \t]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    puts $stream [join [concat [$inst getName] [$master getName] [location $inst] [area $master]] \t]
    incr count
}
close $stream
puts "diag: $count instances"

# ---- Nets ------------------------------------------------------------------
# Every signal net, so that chains of buffers can be followed both ways.
set stream [open $out/repair/nets.tsv w]
puts $stream [join {net driver loads hpwl_um routed_um} \t]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [pin_label $iterm]
        } else {
            lappend loads [pin_label $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver port:[$bterm getName]
        } else {
            lappend loads port:[$bterm getName]
        }
    }
    puts $stream [join [list [$net getName] $driver [join $loads " "] [half_perimeter $net] [routed_length $net]] \t]
    incr count
}
close $stream
puts "diag: $count nets"

# ---- Repair cells ----------------------------------------------------------
# The worst setup path through the cell's output, with its ends.
set stream [open $out/repair/cells.tsv w]
puts $stream [join {cell master inputs output slack startpoint endpoint} \t]
set count 0
set unconstrained 0
foreach inst [$block getInsts] {
    if {![regexp $repair_names [$inst getName]]} continue
    set inputs {}
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } else {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    if {$output eq "NULL"} {
        fail "repair cell [$inst getName] drives no net"
    }
    set path [lindex [find_timing_paths -through [sta_pin $output] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        set figures {none none none}
        incr unconstrained
    } else {
        set figures [list [format %.3f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $stream [join [concat [$inst getName] [[$inst getMaster] getName] [list [join $inputs " "]] \
        [[$output getNet] getName] $figures] \t]
    incr count
}
close $stream
puts "diag: $count repair cells, $unconstrained without a setup path"

# ---- Partition pins --------------------------------------------------------
# Data arrival and setup slack at every signal pin of the partitions, from
# which the part of the cycle the top takes outside them follows.
set stream [open $out/repair/partition_pins.tsv w]
puts $stream [join {pin direction arrival slack} \t]
set count 0
foreach name $partition_order {
    foreach pin [get_pins $name/*] {
        set direction [get_property $pin direction]
        set arrival [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        set slack [get_property $pin slack_max]
        if {$arrival eq "" || $slack eq "" || [get_property $pin is_clock]} continue
        if {$fall ne "" && $fall > $arrival} {
            set arrival $fall
        }
        if {$slack > 1e10} continue
        puts $stream [join [list [get_full_name $pin] $direction [format %.3f $arrival] [format %.3f $slack]] \t]
        incr count
    }
}
close $stream
puts "diag: $count timed partition pins"
