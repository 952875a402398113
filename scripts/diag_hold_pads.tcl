# ----------------------------------------------------------------------------
# diag_hold_pads.tcl : hold pads of rob_top, their endpoints and slacks
# ----------------------------------------------------------------------------

source scripts/diag_hold_load.tcl

set started [clock seconds]
proc step {text} {
    puts [format "diag_hold: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

proc ps {seconds} {
    format %.4f [sta::time_sta_ui $seconds]
}

proc names {objects} {
    lmap object $objects { get_full_name $object }
}

proc instance_of {pin_name} {
    set at [string last / $pin_name]
    expr {$at < 0 ? "" : [string range $pin_name 0 [expr {$at - 1}]]}
}

# One line per timed path: its clocks, the pads on it and their delay, and a
# checksum of its other pins. Clock pins are listed from the clock source to
# the register. The launch of a port counts from the reference pin of the
# port budgets.
proc write_path {table set end} {
    set endpoint   [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set backward   [names [[$end path] pins]]
    set at [lsearch -exact $backward $startpoint]
    set launch_pins [lreverse [lrange $backward [expr {$at + 1}] end]]
    set launch_pin  [lindex $launch_pins end]
    if {$launch_pin eq ""} {
        set launch_pin $::reference_pin
    }
    set capture_pins {}
    if {[$end target_clk_path] ne "NULL"} {
        set capture_pins [lreverse [names [[$end target_clk_path] pins]]]
    }
    set capture_pin [lindex $capture_pins end]

    set common 0
    while {$common < [llength $launch_pins] && $common < [llength $capture_pins]
           && [lindex $launch_pins $common] eq [lindex $capture_pins $common]} {
        incr common
    }
    set divergence [expr {$common ? [lindex $launch_pins [expr {$common - 1}]] : ""}]
    set depths {}
    foreach pins [list $launch_pins $capture_pins] {
        set cells {}
        foreach pin [lrange $pins $common end-1] {
            dict set cells [instance_of $pin] 1
        }
        lappend depths [expr {[llength $launch_pins] ? [dict size $cells] : -1}]
    }

    set pads {}
    set route {}
    set pad_delay 0.0
    set chain_wire 0.0
    set run_start ""
    set previous ""
    set points [get_property $end points]
    set start_arrival [format %.4f [get_property [lindex $points 0] arrival]]
    foreach point $points {
        set pin     [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set owner   [instance_of $pin]
        if {[dict exists $::pad_set $owner]} {
            if {$run_start eq ""} {
                set run_start $arrival
            }
            if {![dict exists $pads $owner]} {
                dict set pads $owner 1
                if {$previous ne "" && [dict exists $::pad_set [instance_of [lindex $previous 0]]]} {
                    set chain_wire [expr {$chain_wire + $arrival - [lindex $previous 1]}]
                }
            }
        } else {
            lappend route $pin
            if {$run_start ne ""} {
                set pad_delay  [expr {$pad_delay + $arrival - $run_start}]
                set chain_wire [expr {$chain_wire + $arrival - [lindex $previous 1]}]
                set run_start ""
            }
        }
        set previous [list $pin $arrival]
    }

    set edge [$end target_clk_edge]
    set edge_name [expr {$edge eq "NULL" ? "" : [expr {[$edge transition] eq "^" ? "rise" : "fall"}]}]
    set edge_time [expr {$edge eq "NULL" ? 0 : [ps [$edge time]]}]
    puts $table [join [list $set $endpoint $startpoint [format %.4f [get_property $end slack]] \
        $start_arrival [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end margin]] \
        [ps [$end target_clk_delay]] $edge_name $edge_time [$end is_latch_check] \
        $launch_pin $capture_pin $divergence {*}$depths $common \
        [dict size $pads] [format %.4f $pad_delay] [format %.4f $chain_wire] \
        [zlib crc32 [join $route " "]] [join [dict keys $pads] " "]] \t]
    foreach pin [list $launch_pin $capture_pin $divergence] {
        if {$pin ne ""} {
            dict set ::clock_pins $pin 1
        }
    }
}

set path_columns {set endpoint startpoint slack_ps start_arrival_ps arrival_ps required_ps hold_ps
    capture_latency_ps capture_edge edge_time_ps latch launch_pin capture_pin
    divergence_pin launch_depth capture_depth common_pins pad_count pad_delay_ps
    chain_wire_ps route pads}
set paths [open $diag_out/measure_paths.tsv w]
puts $paths [join $path_columns \t]
set clock_pins [dict create $reference_pin 1]

# ---- Sign-off agreement ----------------------------------------------------
# Every endpoint's hold slack as laid out, for comparison with sign-off.
set table [open $diag_out/measure_check.tsv w]
puts $table "endpoint\trole\tslack_ps\tstartpoint"
set worst 1e30
foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 \
                 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    puts $table [join [list [get_full_name [get_property $end endpoint]] [$end check_role] \
        [format %.4f $slack] [get_full_name [get_property $end startpoint]]] \t]
}
close $table
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    -digits 4 > $diag_out/measure_hold.rpt
step "worst hold [format %.4f $worst] ps, every endpoint in measure_check.tsv"

# ---- Pads and their endpoints ----------------------------------------------
# A pad serves the timing endpoints in its fan-out: register and latch data
# pins, clock gate enables, partition and SRAM pins and output ports.
# DIAG_PAD_LIMIT=N keeps the first N pads only, for a trial run.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pad_insts {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend pad_insts [list [$inst getName] $inst]
    }
}
set pad_insts [lsort -dictionary -index 0 $pad_insts]
set pad_limit [setting DIAG_PAD_LIMIT 0]
if {$pad_limit > 0} {
    set pad_insts [lrange $pad_insts 0 [expr {$pad_limit - 1}]]
}
set pad_set [dict create]
set table [open $diag_out/measure_pads.tsv w]
puts $table "pad\tmaster\twidth_um\theight_um\tx_um\ty_um\tdriver\tendpoints"
foreach pair $pad_insts {
    set inst [lindex $pair 1]
    set name   [$inst getName]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set input  [get_nets -of_objects [get_pins $name/A]]
    set driver [names [get_pins -quiet -of_objects $input -filter "direction == output"]]
    lappend driver {*}[names [get_ports -quiet -of_objects $input -filter "direction == input"]]
    set ends [names [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]]
    dict set pad_set $name $ends
    puts $table [join [list $name [$master getName] \
        [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}] [join $driver " "] [join $ends " "]] \t]
}
close $table
if {![dict size $pad_set]} {
    fail "no hold pad (hold<N>) in $layout"
}
set endpoint_names [dict create]
dict for {pad ends} $pad_set {
    foreach end $ends {
        dict set endpoint_names $end 1
    }
}
step "[dict size $pad_set] pads reach [dict size $endpoint_names] endpoints"

# ---- Paths through the pads ------------------------------------------------
# The worst hold path through any pad, for each endpoint that one reaches.
set pad_outputs [get_pins -of_objects [get_cells [dict keys $pad_set]] -filter "direction == output"]
set count 0
foreach end [find_timing_paths -path_delay min -corner $corner -through $pad_outputs \
                 -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30] {
    write_path $paths with $end
    incr count
}
step "$count endpoints timed through a pad"

# ---- Pads taken out --------------------------------------------------------
# remove_buffers refuses the pads (RSZ-0097), so each is cut out by hand: the
# pins that it drove move to its input net, which keeps the extracted wire
# of the driver's side and gives the moved pins no wire of their own. A pad
# that drives a port hands its driver to the port's net instead.
proc take_out {name} {
    set in_pin  [get_pins $name/A]
    set out_pin [get_pins $name/Y]
    set in_net  [get_nets -of_objects $in_pin]
    set out_net [get_nets -of_objects $out_pin]
    if {[llength [get_ports -quiet -of_objects $out_net]]} {
        if {[llength [get_ports -quiet -of_objects $in_net]]} {
            return 0
        }
        lassign [list $out_net $in_net $in_pin] keep drop own
    } else {
        lassign [list $in_net $out_net $out_pin] keep drop own
    }
    foreach pin [get_pins -quiet -of_objects $drop] {
        if {$pin eq $own} continue
        disconnect_pin $drop $pin
        if {![connect_pin $keep $pin]} {
            fail "cannot move [get_full_name $pin] off $name"
        }
    }
    disconnect_pin $in_net $in_pin
    disconnect_pin $out_net $out_pin
    delete_instance $name
    delete_net $drop
    return 1
}

set kept {}
foreach name [dict keys $pad_set] {
    if {![take_out $name]} {
        lappend kept $name
    }
}
set stream [open $diag_out/measure_kept.txt w]
puts $stream [join $kept \n]
close $stream
step "pads removed, [llength $kept] kept: [lrange $kept 0 9]"
report_parasitic_annotation

set end_pins {}
foreach name [dict keys $endpoint_names] {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        fail "endpoint $name not found after the removal"
    }
    lappend end_pins $object
}
set count 0
foreach end [find_timing_paths -path_delay min -corner $corner -to $end_pins \
                 -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30] {
    write_path $paths without $end
    incr count
}
step "$count endpoints timed without pads"

# ---- Clock arrivals, derated and nominal -----------------------------------
# Nominal arrivals come from the same session with every derate lifted. The
# paths are timed once more there, for the derate's share of the data path.
proc write_clocks {table set} {
    foreach name [dict keys $::clock_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        set row [list $name $set]
        foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
            set value [get_property $pin $property]
            lappend row [expr {$value eq "" ? "" : [format %.4f $value]}]
        }
        puts $table [join $row \t]
    }
}
set clocks [open $diag_out/measure_clocks.tsv w]
puts $clocks "pin\tset\tmin_rise_ps\tmax_rise_ps\tmin_fall_ps\tmax_fall_ps"
write_clocks $clocks derated

unset_timing_derate
set count 0
foreach end [find_timing_paths -path_delay min -corner $corner -to $end_pins \
                 -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30] {
    write_path $paths nominal $end
    incr count
}
write_clocks $clocks nominal
close $clocks
close $paths
step "$count endpoints timed without derates, [dict size $clock_pins] clock pins"
