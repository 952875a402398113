# ----------------------------------------------------------------------------
# handoff_check.tcl : flat port timing beside the top's model
# ----------------------------------------------------------------------------
# Writes one line a port with the figures that the model's arcs stand for,
# from flat timing of both netlists and their parasitics at one corner.

source flow/lib/platform.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc refuse {text} {
    puts "FAIL  handoff_flat: $text"
    exit 1
}

set corner      [setting HANDOFF_CORNER SS]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set out_file    [setting HANDOFF_FLAT_OUT $handoff_dir/flat_ports_$corner.txt]

set top_netlist  $handoff_dir/rob_top.v
set bank_netlist $handoff_dir/rob_bank.v
set top_spef     $handoff_dir/spef/rob_top_$corner.spef
set bank_spef    $handoff_dir/spef/rob_bank_$corner.spef
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef] {
    if {![file exists $file]} {
        refuse "no $file"
    }
}

# ---- Design ----------------------------------------------------------------
foreach library [liberty_files $corner] {
    read_liberty $library
}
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
if {[setting HANDOFF_FLAT_DERATE 1] eq "0"} {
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
puts "PASS  handoff_flat: $counted of [expr {[llength $inputs] + [llength $outputs]}] ports timed, $out_file"
