# ----------------------------------------------------------------------------
# handoff_check.tcl : port timing of the top, flat or as its model
# ----------------------------------------------------------------------------
# Writes one line a port with the figures that the model's arcs stand for,
# from flat timing of both netlists and their parasitics at one corner, or
# from the model itself with HANDOFF_MODEL=1.

source flow/lib/platform.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc refuse {text} {
    puts "FAIL  handoff_ports: $text"
    exit 1
}

set corner      [setting HANDOFF_CORNER SS]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set model       [expr {[setting HANDOFF_MODEL 0] eq "1"}]
set view        [expr {$model ? "model" : "flat"}]
set out_file    [setting HANDOFF_OUT $handoff_dir/${view}_ports_$corner.txt]

if {$model} {
    set model_lib $handoff_dir/rob_top_$corner.lib
    set inputs_needed [list $model_lib]
} else {
    set top_netlist  $handoff_dir/rob_top.v
    set bank_netlist $handoff_dir/rob_bank.v
    set top_spef     $handoff_dir/spef/rob_top_$corner.spef
    set bank_spef    $handoff_dir/spef/rob_bank_$corner.spef
    set inputs_needed [list $top_netlist $bank_netlist $top_spef $bank_spef]
}
foreach file $inputs_needed {
    if {![file exists $file]} {
        refuse "no $file"
    }
}

# ---- Design ----------------------------------------------------------------
foreach library [liberty_files $corner] {
    read_liberty $library
}

if {$model} {
    # Wrapper around the model cell, each port on a net of its own name
    read_liberty $model_lib
    set model_cell [get_lib_cells -quiet */rob_top]
    if {[llength $model_cell] != 1} {
        refuse "$model_lib holds [llength $model_cell] rob_top cells, not 1"
    }
    set buses [dict create]
    foreach pin [get_lib_pins -of_objects $model_cell] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            refuse "$model_lib: port $name is $direction"
        }
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set wrapper_file $handoff_dir/rob_top_model_wrapper_$corner.v
    set declarations {}
    set connections {}
    foreach name [lsort [dict keys $buses]] {
        set bits [lsort -integer [dict get $buses $name]]
        set range [expr {[llength $bits] ? "\[[lindex $bits end]:[lindex $bits 0]\] " : ""}]
        if {[llength $bits] && [llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
            refuse "$model_lib: bus $name has gaps"
        }
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set stream [open $wrapper_file w]
    puts $stream "module rob_top_model_wrapper ([join [lsort [dict keys $buses]] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  rob_top model (\n[join $connections ,\n]\n  );"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper_file
    link_design rob_top_model_wrapper

    foreach pin [get_pins model/*] {
        set port [lindex [split [get_name $pin] /] end]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1 || [get_name $net] ne $port} {
            refuse "model pin $port is not on a net of its own name"
        }
    }
} else {
    read_verilog $bank_netlist
    read_verilog $top_netlist
    link_design rob_top

    set stream [open $top_netlist]
    set banks [lmap {line name} [regexp -all -inline -line {^\s*rob_bank\s+(\S+)\s*\(} [read $stream]] { set name }]
    close $stream
    if {[llength $banks] != 4} {
        refuse "$top_netlist holds [llength $banks] rob_bank instances, not 4"
    }
    read_spef $top_spef
    foreach bank $banks {
        read_spef -path $bank $bank_spef
    }
}

# ---- Constraints -----------------------------------------------------------
# The conditions under which the model was written: the tree built and no
# port drivers. Port delays are zero from the clock at the clk port, so that
# every figure counts from the clock edge at that port.
set ::clock_tree_built 1
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
}
read_sdc constraints/rob_top_func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# Without derates on request, to tell how much of a difference they make.
if {[setting HANDOFF_DERATE 1] eq "0"} {
    unset_timing_derate
}

set inputs  [lsort [lmap port [all_inputs] { if {[get_name $port] eq "clk"} continue; get_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_name $port }]]
set_input_delay  0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]
set period [get_property [get_clocks clk] period]

# ---- Ports -----------------------------------------------------------------
# The clock uncertainty is taken off, so that each figure follows from a slack
# alone. Inputs: the setup figure is the period less the worst setup slack,
# and the hold figure is the negated worst hold slack. Outputs: the latest
# arrival at the port is the period less the worst setup slack, and the
# earliest is the worst hold slack. Path points are not read, since the
# layout tool fails to give the arrival of some of them.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold  0 [get_clocks clk]

proc worst_slack_of {args} {
    set slacks [lmap path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return ""
    }
    tcl::mathfunc::min {*}$slacks
}

set table [open $out_file w]
puts $table [format "%-32s %-6s %10s %10s" port kind late early]
set counted 0
foreach port [concat $inputs $outputs] {
    set kind [expr {$port in $inputs ? "input" : "output"}]
    set side [expr {$kind eq "input" ? "-from" : "-to"}]
    set setup_slack [worst_slack_of $side [get_ports $port] -path_delay max]
    set hold_slack  [worst_slack_of $side [get_ports $port] -path_delay min]
    set late  -
    set early -
    if {$setup_slack ne ""} {
        set late [format %.2f [expr {$period - $setup_slack}]]
    }
    if {$hold_slack ne ""} {
        set early [format %.2f [expr {$kind eq "input" ? -$hold_slack : $hold_slack}]]
    }
    puts $table [format "%-32s %-6s %10s %10s" $port $kind $late $early]
    if {$late ne "-" || $early ne "-"} {
        incr counted
    }
}
close $table
puts "PASS  handoff_ports: $view, $counted of [expr {[llength $inputs] + [llength $outputs]}] ports timed, $out_file"
