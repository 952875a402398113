# ----------------------------------------------------------------------------
# diag_clock_bank.tcl : rob_bank internal clock insertion at one corner
# ----------------------------------------------------------------------------

source scripts/diag_clock_common.tcl

set build   [setting DIAG_BUILD build]
set out     [setting DIAG_OUT $build/diag/clock]
set corner  [setting DIAG_CORNER SS]
set signoff $build/signoff/rob_bank
if {$corner ni {SS TT FF}} {
    fail "DIAG_CORNER is $corner, not SS, TT or FF"
}
source flow/lib/platform.tcl

# ---- Inputs ----------------------------------------------------------------
# The partition's own layout and sign-off parasitics, timed as its sign-off
# times it. Its clk port is driven by the SDC's BUFx4 and not by a top leaf.
set layout    $build/rob_bank/final.odb
set spef      $signoff/parasitics/$corner.spef
set sdc       constraints/rob_bank_func.sdc
set libraries [liberty_files $corner]
need_files [concat [list $layout $spef $sdc $tech_lef] $cell_lefs $macro_lefs $libraries]
file mkdir $out/$corner

# ---- Design ----------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_db $layout
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---- Clock network ---------------------------------------------------------
walk_clock clk $out/$corner/bank

set pin_file [open $out/$corner/bank_ports.tsv w]
puts $pin_file [join {pin late early slew} \t]
puts $pin_file [join [concat clk [figures [get_ports clk]]] \t]
close $pin_file

# ---- Agreement with sign-off -----------------------------------------------
set check [open $out/$corner/bank_timing_check.tsv w]
foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts $check [join [list [dict get {max setup_all min hold_all} $side] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
}

write_references $check $signoff/timing/func/$corner/effective.sdc
close $check
puts "diag: partition clock tree of $corner written to $out/$corner"
