# ----------------------------------------------------------------------------
# diag_clock_tree.tcl : rob_top clock tree, arrivals, slews and skew
# ----------------------------------------------------------------------------

source scripts/diag_clock_load.tcl

# ---- Clock network ---------------------------------------------------------
walk_clock clk $out/$corner/clock

write_outline $out/$corner/outline.tsv

# ---- Port and partition pins -----------------------------------------------
set pin_file [open $out/$corner/clock_ports.tsv w]
puts $pin_file [join {pin late early slew} \t]
puts $pin_file [join [concat clk [figures [get_ports clk]]] \t]
foreach name $partition_order {
    puts $pin_file [join [concat $name/clk [figures [get_pins $name/clk]]] \t]
}
close $pin_file

# ---- Skew as the timer gives it --------------------------------------------
# With the internal latency, a partition pin counts the insertion of its
# Liberty view.
set skew_report $out/$corner/clock_skew.rpt
report_clock_skew -setup -digits 2 > $skew_report
report_clock_skew -hold -digits 2 >> $skew_report
report_clock_skew -setup -include_internal_latency -digits 2 >> $skew_report
report_clock_skew -hold -include_internal_latency -digits 2 >> $skew_report
report_clock_latency -include_internal_latency -digits 2 >> $skew_report
puts "diag: clock tree of $corner written to $out/$corner"
