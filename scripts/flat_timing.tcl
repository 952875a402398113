# ----------------------------------------------------------------------------
# flat_timing.tcl : timing, skew and latency of each level and flat
# ----------------------------------------------------------------------------
# Each session times one mode at one corner, as sign-off does, because
# several corners in one session can mix their clock latencies. FLAT_LEVEL
# is flat (rob_top with the four bank netlists), rob_top (on the bank's
# Liberty view) or rob_bank alone.

source flow/lib/platform.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc verdict {status text} {
    puts "$status  flat_timing  $::level $::mode $::corner: $text"
    if {$status ne "PASS"} {
        exit 1
    }
    exit 0
}

set level    [setting FLAT_LEVEL flat]
set mode     [setting FLAT_MODE func]
set corner   [setting FLAT_CORNER SS]
set top_dir  [setting FLAT_TOP_DIR build/signoff/rob_top]
set bank_dir [setting FLAT_BANK_DIR build/signoff/rob_bank]
set estimate [expr {[setting FLAT_ESTIMATE 0] eq "1"}]

# ---- Parasitics ------------------------------------------------------------
# A missing SPEF makes the run incomplete, so it is refused. Only an explicit
# estimate goes on without it, with ideal clocks and no wire load.
set top_spef  $top_dir/parasitics/$corner.spef
set bank_spef $bank_dir/parasitics/$corner.spef
set needed [dict get {flat {top bank} rob_top {top} rob_bank {bank}} $level]
set missing {}
foreach spef [lmap part $needed { set ${part}_spef }] {
    if {![file exists $spef]} {
        lappend missing $spef
    }
}
if {[llength $missing] && !$estimate} {
    verdict FAIL "refused, no parasitics [join $missing {, }]"
}

# ---- Netlists --------------------------------------------------------------
set top_netlist  [setting FLAT_TOP_NETLIST  $top_dir/layout/final.v]
set bank_netlist [setting FLAT_BANK_NETLIST $bank_dir/layout/final.v]
set bank_view    [setting FLAT_BANK_VIEW    [setting FLAT_BANK_VIEWS build/rob_bank/views]/rob_bank_$corner.lib]
foreach part $needed {
    set netlist [set ${part}_netlist]
    if {![file exists $netlist]} {
        verdict FAIL "no netlist $netlist"
    }
}

if {"top" in $needed} {
    set stream [open $top_netlist]
    set matches [regexp -all -inline -line {^\s*rob_bank\s+(\S+)\s*\(} [read $stream]]
    close $stream
    set banks [lsort [lmap {line name} $matches { set name }]]
    if {[llength $banks] != 4} {
        verdict FAIL "$top_netlist holds [llength $banks] rob_bank instances, not 4"
    }
}
if {$level eq "rob_top" && ![file exists $bank_view]} {
    verdict FAIL "no partition view $bank_view"
}

# ---- Design ----------------------------------------------------------------
# The clock gate arcs lose their when conditions in a scratch copy of the
# sequential libraries. OpenSTA passes no rising edge through an ICG whose
# SE is held at 1, which would leave the gated registers untimed in shift.
set work [setting FLAT_WORK build/checks/flat]
file mkdir $work
foreach library [liberty_files $corner] {
    if {[string match *_SEQ_* [file tail $library]]} {
        set stream [open $library]
        set text [read $stream]
        close $stream
        regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
        set library $work/[file tail $library]
        set stream [open $library w]
        puts -nonewline $stream $text
        close $stream
    }
    read_liberty $library
}
switch $level {
    flat {
        read_verilog $bank_netlist
        read_verilog $top_netlist
        link_design rob_top
    }
    rob_top {
        read_liberty $bank_view
        read_verilog $top_netlist
        link_design rob_top
    }
    rob_bank {
        read_verilog $bank_netlist
        link_design rob_bank
    }
}

if {"top" in $needed && $top_spef ni $missing} {
    read_spef $top_spef
}
if {"bank" in $needed && $bank_spef ni $missing} {
    if {$level eq "flat"} {
        foreach bank $banks {
            read_spef -path $bank $bank_spef
        }
    } else {
        read_spef $bank_spef
    }
}

set ::clock_tree_built [expr {[llength $missing] == 0}]
set design [expr {$level eq "rob_bank" ? "rob_bank" : "rob_top"}]

# ---- Port reference --------------------------------------------------------
# The constraints count the port budgets from the register nearest the mean
# clock arrival (at_mean_arrival of sign-off's SDC helpers). Sign-off takes
# that mean at the top over the top's own registers, since a partition is a
# macro there and no sink of the tree, and the hand-off constraints name the
# same register. Flat, the banks' registers would join the mean and move the
# reference 29.6 ps earlier at SS and 15.6 ps at FF (run R23), another
# contract than the one the top is signed off and handed off with. At the
# flat level the reference is therefore taken over the registers outside
# the bank instances, by the same rule: the register whose arrival lies
# nearest the mean at every corner of the session.
proc port_reference {clock} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        verdict FAIL "no clock arrival helper from the constraints"
    }
    set sinks [::clock_arrival::sinks $clock]
    if {![dict size $sinks]} {
        return [list -clock $clock]
    }
    set offsets {}
    set counts {}
    dict for {corner pins} $sinks {
        set own [dict filter $pins script {pin time} {
            expr {[lsearch -exact $::banks [lindex [split [get_full_name $pin] /] 0]] < 0}
        }]
        if {![dict size $own]} {
            verdict FAIL "no register outside the bank instances at $corner"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
        dict for {pin time} $own {
            dict lappend offsets $pin [expr {abs($time - $mean)}]
        }
        lappend counts "$corner [dict size $own] of [dict size $pins] registers, mean [format %.1f $mean] ps"
    }
    set ranked [lmap {pin gaps} $offsets {
        list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
    puts "port reference: $name, [join $counts {; }]"
    return [list -clock $clock -reference_pin $pin]
}

# The constraints source the helpers and call at_mean_arrival at once, so
# the helper file's source is wrapped for the length of read_sdc, and its
# at_mean_arrival is replaced as soon as it is defined.
proc read_constraints {file} {
    if {$::level eq "flat"} {
        rename ::source ::flat_timing_source
        proc ::source {args} {
            set result [uplevel 1 [list ::flat_timing_source {*}$args]]
            if {[string match */signoff/sdc.tcl [lindex $args end]]} {
                proc ::at_mean_arrival {clock} { port_reference $clock }
            }
            return $result
        }
    }
    set failed [catch {read_sdc $file} message]
    if {$::level eq "flat"} {
        rename ::source ""
        rename ::flat_timing_source ::source
    }
    if {$failed} {
        verdict FAIL "constraints $file: $message"
    }
}

# The scan enable mode takes the shift constraints with scan_en free, since
# neither mode of sign-off times it: func holds it at 0 and shift at 1. Its
# paths to every scan flop's SE and every clock gate's SE are then timed at
# the shift period, from the budget of the scan_en port.
if {$mode eq "scan_enable"} {
    read_constraints constraints/${design}_shift.sdc
    unset_case_analysis [get_ports scan_en]
} else {
    read_constraints constraints/${design}_$mode.sdc
}

# ---- Slack -----------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# ---- Lockup latches --------------------------------------------------------
# A path into an open latch borrows time and reads zero slack. Its margin is
# the borrow that the latch has left, and the setup figure is then the worse
# of that and the worst slack over the other ends.
set latch_ends [get_pins -quiet scan_lockup_*/D]
set latch_margin ""
if {[llength $latch_ends] > 0} {
    foreach pin $latch_ends {
        sta::redirect_string_begin
        report_checks -to $pin -path_delay max -format full
        set text [sta::redirect_string_end]
        if {[regexp {max time borrow\s+([-0-9.]+)} $text -> most]} {
            regexp {actual time borrow\s+([-0-9.]+)} $text -> used
            set left [expr {$most - $used}]
        } elseif {[regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> left]} {
        } else {
            verdict FAIL "cannot read the path to [get_full_name $pin]"
        }
        if {$latch_margin eq "" || $left < $latch_margin} {
            set latch_margin $left
            set latch_worst [get_full_name $pin]
        }
    }
    set other_wns ""
    foreach path [find_timing_paths -path_delay max -group_path_count [expr {[llength $latch_ends] + 20}] \
                      -endpoint_path_count 1 -sort_by_slack] {
        if {[string match scan_lockup_*/D [get_full_name [get_property $path endpoint]]]} continue
        set other_wns [get_property $path slack]
        break
    }
    if {$other_wns eq ""} {
        verdict FAIL "no setup path besides the [llength $latch_ends] lockup latches"
    }
    puts [format "lockup latches: %d, least borrow left %.1f ps (%s); other ends worst %.1f ps" \
        [llength $latch_ends] $latch_margin $latch_worst $other_wns]
    set setup_wns $other_wns
}

# ---- Clock tree ------------------------------------------------------------
# Insertion delay is the earliest and latest arrival at the register clock
# pins, and skew the largest between registers that a path joins.
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max
report_checks -path_delay min

if {$mode eq "scan_enable"} {
    set enable_setup [find_timing_paths -from [get_ports scan_en] -path_delay max]
    set enable_hold  [find_timing_paths -from [get_ports scan_en] -path_delay min]
    if {$enable_setup eq "" || $enable_hold eq ""} {
        verdict FAIL "no timed path from scan_en"
    }
    report_checks -from [get_ports scan_en] -path_delay max
    report_checks -from [get_ports scan_en] -path_delay min
    puts [format "scan_en: setup slack %.1f ps, hold slack %.1f ps" \
        [get_property [lindex $enable_setup 0] slack] [get_property [lindex $enable_hold 0] slack]]
}

puts [format "%-6s %-6s %10s %12s" mode corner "WNS (ps)" "TNS (ps)"]
puts [format "%-6s %-6s %10.1f %12.1f  setup" $mode $corner $setup_wns $setup_tns]
puts [format "%-6s %-6s %10.1f %12.1f  hold" $mode $corner $hold_wns $hold_tns]

set figures [format "setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" \
    $setup_wns $setup_tns $hold_wns $hold_tns]
if {[llength $missing]} {
    puts "note: estimate without parasitics from [join $missing {, }]"
    set figures "$figures (estimate)"
}
# The release keeps 10 ps of setup and 5 ps of hold in hand at every level.
set setup_margin [expr {[info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 10.0}]
set hold_margin  [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 5.0}]
if {$setup_wns < $setup_margin || $hold_wns < $hold_margin} {
    verdict FAIL "$figures, under the margins of $setup_margin ps setup and $hold_margin ps hold"
}
set latch_bar [setting FLAT_LATCH_MARGIN $setup_margin]
if {$latch_margin ne "" && $latch_margin < $latch_bar} {
    verdict FAIL [format "%s, lockup latch %s has %.1f ps of borrow left, under %s ps" \
        $figures $latch_worst $latch_margin $latch_bar]
}
if {$latch_margin ne ""} {
    set figures [format "%s, least latch borrow left %.1f ps" $figures $latch_margin]
}
if {[llength $missing]} {
    verdict FAIL "$figures, incomplete without parasitics"
}
verdict PASS $figures
