# ----------------------------------------------------------------------------
# diag_hold_check.tcl : every endpoint's slack at one corner and mode
# ----------------------------------------------------------------------------

source scripts/diag_hold_load.tcl

# DIAG_SCAN_EN=1 times the functional constraints with the scan enable held
# high, as the hold repairs of the layout stages did in their first pass.
# DIAG_TAG ends the name of the table, to tell runs of the same corner and
# mode apart.
set scan_en [setting DIAG_SCAN_EN ""]
set tag ${mode}_$corner
if {$scan_en ne ""} {
    set_case_analysis $scan_en [get_ports $scan_en_port]
    set tag ${tag}_scan_en$scan_en
}
if {[setting DIAG_TAG ""] ne ""} {
    set tag ${tag}_[setting DIAG_TAG ""]
}

set started [clock seconds]
set table [open $diag_out/check_$tag.tsv w]
puts $table "kind\tside\trole\tslack_ps\tendpoint\tstartpoint"
puts $table "reference\t\t\t\t$reference_pin\t"
foreach side {max min} {
    set count 0
    set worst 1e30
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 \
                     -endpoint_path_count 1 -slack_max 1e30] {
        set slack [get_property $end slack]
        puts $table [join [list slack $side [$end check_role] [format %.4f $slack] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] \t]
        set worst [expr {min($worst, $slack)}]
        incr count
    }
    if {$count == 0} {
        fail "no $side path in $tag"
    }
    puts $table "worst\t$side\t\t[format %.4f $worst]\t\t"
    puts "diag_hold: $tag $side, $count endpoints, worst [format %.4f $worst] ps"
}
close $table
puts "diag_hold: wrote $diag_out/check_$tag.tsv in [expr {[clock seconds] - $started}] s"
