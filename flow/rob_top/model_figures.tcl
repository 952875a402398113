# ----------------------------------------------------------------------------
# model_figures.tcl : rob_top's own input figures at one corner, for its model
# ----------------------------------------------------------------------------
# The session of views.tcl again (the layout, this corner's libraries with
# the partition's view, the hand-off parasitics), with every port delay zero
# from the clock at the clk port and no clock uncertainty, as the hand-off
# check times the model. One line an input: the setup figure (period less
# the worst setup slack) and the hold figure (the negated worst hold slack)
# of a rising and of a falling input, or '-' where no path starts.
# scripts/model_calibrate.py sets the model's arcs to these figures.

source flow/lib/common.tcl

set view_corner $::env(VIEW_CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set out_file    $handoff_dir/model_figures_$view_corner.txt

proc refuse {text} {
    puts "FAIL  model_figures: $text"
    exit 1
}

set spef_file $handoff_dir/spef/${block}_$view_corner.spef
if {![file exists $spef_file]} {
    refuse "no $spef_file; views.tcl writes or copies it"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [liberty_files $view_corner] [block_liberty_files $view_corner]] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# The constraints without port drivers and port delays, which would hold
# reference pins that cannot be replaced.
set ::clock_tree_built 1
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
}
read_constraints
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]
read_spef $spef_file

set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold  0 [get_clocks clk]
# rst_n is left as written: its arc is the recovery check of the reset
# synchronizer against clk less the early insertion delay, while the
# constraints bound the rst_n wire by set_max_delay -ignore_clock_latency.
set inputs [lsort [lmap port [all_inputs] { if {[get_name $port] in {clk rst_n}} continue; get_name $port }]]
set_input_delay 0 -clock clk [get_ports $inputs]
set period [get_property [get_clocks clk] period]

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
puts $table [format "%-32s %10s %10s %10s %10s" port setup_rise setup_fall hold_rise hold_fall]
set counted 0
foreach port $inputs {
    set figures {}
    foreach delay {max min} {
        foreach edge {rise fall} {
            set slack [worst_slack_of -from [get_ports $port] -${edge}_from [get_ports $port] -path_delay $delay]
            if {$slack eq ""} {
                lappend figures -
            } elseif {$delay eq "max"} {
                lappend figures [format %.2f [expr {$period - $slack}]]
            } else {
                lappend figures [format %.2f [expr {-$slack}]]
            }
        }
    }
    if {[llength [lsearch -all -exact $figures -]] < 4} {
        incr counted
    }
    puts $table [format "%-32s %10s %10s %10s %10s" $port {*}$figures]
}
close $table
puts "PASS  model_figures: $counted of [llength $inputs] inputs timed at $view_corner, $out_file"
