# ----------------------------------------------------------------------------
# rob_top_shift.sdc : top level, scan shift mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set period 10000

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Clock pins are held to 60 ps at TT in sign-off. Cell transitions are 1.35
# to 1.5 times as long at SS, so 80 ps at every corner keeps TT under 60.
set_max_transition 80 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tag context SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan enable held and the reset synchronizer bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load  4 [get_ports -filter {direction == output} link*]
set_load 10 [get_ports -filter {direction == output} host_*]
set_load 10 [get_ports -filter {direction == output} ahb_*]
set_load  4 [get_ports scan_out]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Link ports (link controller abuts the notch)
# ----------------------------------------------------------------------------

set link_in  [get_ports -filter {direction == input}  link*]
set link_out [get_ports -filter {direction == output} link*]
set_input_delay  {*}$outside -max 350 $link_in
set_input_delay  {*}$outside -min   0 $link_in
set_output_delay {*}$outside -max 350 $link_out
set_output_delay {*}$outside -min   0 $link_out

# ----------------------------------------------------------------------------
# Host issue and line ports
# ----------------------------------------------------------------------------

set host_in  [get_ports -filter {direction == input}  host_*]
set host_out [get_ports -filter {direction == output} host_*]
set_input_delay  {*}$outside -max 500 $host_in
set_input_delay  {*}$outside -min   0 $host_in
set_output_delay {*}$outside -max 500 $host_out
set_output_delay {*}$outside -min   0 $host_out

# ----------------------------------------------------------------------------
# AHB-Lite register port
# ----------------------------------------------------------------------------

set ahb_in  [get_ports -filter {direction == input}  ahb_*]
set ahb_out [get_ports -filter {direction == output} ahb_*]
set_input_delay  {*}$outside -max 550 $ahb_in
set_input_delay  {*}$outside -min   0 $ahb_in
set_output_delay {*}$outside -max 550 $ahb_out
set_output_delay {*}$outside -min   0 $ahb_out

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

set test_in [get_ports {scan_en test_mode scan_in}]
set_input_delay  {*}$outside -max [expr {0.5 * $period}] $test_in
set_input_delay  {*}$outside -min 0                       $test_in
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0                       [get_ports scan_out]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n stays asynchronous to the shift clock and passes the bypassed
# synchronizer. Its wire is bounded to the functional period, which replaces
# the port budget, and it has no hold or removal check. The zero input delay
# only ties the port to clk, and counts from the clock source as in the
# functional mode.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
