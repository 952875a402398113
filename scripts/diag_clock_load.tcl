# ----------------------------------------------------------------------------
# diag_clock_load.tcl : rob_top at one sign-off corner, func mode
# ----------------------------------------------------------------------------

source scripts/diag_clock_common.tcl

set build   [setting DIAG_BUILD build]
set out     [setting DIAG_OUT $build/diag/clock]
set corner  [setting DIAG_CORNER SS]
set signoff $build/signoff/rob_top
if {$corner ni {SS TT FF}} {
    fail "DIAG_CORNER is $corner, not SS, TT or FF"
}

set ::env(BLOCK) rob_top
set ::env(PARTITION_VIEWS) $build/rob_bank/views
source flow/lib/platform.tcl
source flow/rob_top/setup.tcl

# ---- Inputs ----------------------------------------------------------------
set layout        $build/rob_top/final.odb
set spef          $signoff/parasitics/$corner.spef
set sdc           constraints/rob_top_func.sdc
set libraries     [concat [liberty_files $corner] [block_liberty_files $corner]]
set reference_sdc $signoff/timing/func/$corner/effective.sdc
need_files [concat [list $layout $spef $sdc $reference_sdc $tech_lef] $cell_lefs $macro_lefs $libraries]
file mkdir $out/$corner

# ---- Design ----------------------------------------------------------------
# One corner a session, as sign-off times it.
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

# ---- Agreement with sign-off -----------------------------------------------
# The lockup latches borrow and read 0.0 ps, so setup is also taken over the
# other ends.
proc first_path {side skip} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
        set end [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $end]
        set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
        if {$skip ne "" && [string match $skip $master]} continue
        return [list [get_property $path slack] [get_full_name $end] [get_full_name [get_property $path startpoint]]]
    }
    fail "no $side path found"
}

set check [open $out/$corner/timing_check.tsv w]
puts $check [join [concat setup_all [first_path max ""]] \t]
puts $check [join [concat setup_flops [first_path max DHL*]] \t]
puts $check [join [concat hold_all [first_path min ""]] \t]

write_references $check $reference_sdc
close $check
puts "diag: timing check of $corner written to $out/$corner/timing_check.tsv"
