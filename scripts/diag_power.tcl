# ----------------------------------------------------------------------------
# diag_power.tcl : rob_top power tables and timing cross-check
# ----------------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL  diag_power  $text"
    exit 1
}

proc need {path} {
    if {![file exists $path]} {
        fail "no file $path"
    }
    return $path
}

proc bare {name} {
    string map {\\ {}} $name
}

set build  [file normalize [setting DIAG_BUILD build]]
set out    [file normalize [setting DIAG_OUT build/diag/power]]
set step   [setting DIAG_STEP power]
set corner [setting DIAG_CORNER SS]
file mkdir $out

# ----------------------------------------------------------------------------
# Timing cross-check
# ----------------------------------------------------------------------------
# One corner per session, as sign-off times. Plain openroad cannot read the
# layout's own final.odb, so that one needs the layout tool; the database
# that sign-off exported reads in either.
if {$step eq "timing"} {
    if {$corner ni {SS TT FF}} {
        fail "unknown corner $corner"
    }
    set database [setting DIAG_TIMING_DB layout]
    set layouts [dict create layout $build/rob_top/final.odb signoff $build/signoff/rob_top/layout/final.odb]
    if {![dict exists $layouts $database]} {
        fail "unknown DIAG_TIMING_DB $database"
    }
    set ::env(BLOCK) rob_top
    set ::env(PARTITION_VIEWS) $build/rob_bank/views
    source flow/lib/platform.tcl
    source flow/rob_top/setup.tcl

    read_lef [need $tech_lef]
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef [need $lef]
    }
    foreach lib [concat [liberty_files $corner] [block_liberty_files $corner]] {
        read_liberty [need $lib]
    }
    read_db [need [dict get $layouts $database]]
    read_spef [need $build/signoff/rob_top/parasitics/$corner.spef]
    set ::clock_tree_built 1
    read_sdc [need constraints/rob_top_func.sdc]
    set_propagated_clock [all_clocks]

    # Worst slack and every endpoint's slack, in ns as sign-off's sta.tsv. The
    # port budgets' reference register is written too, because the layout
    # tool picks it its own way.
    set stream [open $out/timing_${corner}_$database.tsv w]
    set reference [lindex [at_mean_arrival clk] end]
    puts $stream [format "reference\t%s\t%.6f" [bare [get_full_name $reference]] [expr {[mean_clock_arrival clk] / 1000.0}]]
    foreach side {max min} {
        puts $stream [format "worst\t%s\t%.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
        foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            puts $stream [format "slack\t%s\t%s\t%.6f\t%s\t%s" $side [$end check_role] [expr {[$end slack] * 1e9}] \
                [bare [get_full_name [$end pin]]] [bare [get_full_name [get_property $end startpoint]]]]
        }
    }
    close $stream
    puts "PASS  diag_power  timing $corner written to $out/timing_${corner}_$database.tsv"
    exit 0
}

if {$step ne "power"} {
    fail "unknown step $step"
}

# ----------------------------------------------------------------------------
# Power at TT
# ----------------------------------------------------------------------------
# The inputs are taken from the lines of sign-off's power.tcl that set them,
# so the rerun reads exactly the libraries, layout, parasitics and activity
# that gave instances.tsv. Like sign-off, it reads no constraints and runs in
# plain openroad.
set power_dir $build/signoff/rob_top/power
set stream [open [need $power_dir/power.tcl]]
set script [read $stream]
close $stream
namespace eval ::so {}
foreach name {libs odb spef annotate} {
    if {![regexp -line "^set ::so::$name .*\$" $script line]} {
        fail "no ::so::$name in $power_dir/power.tcl"
    }
    eval $line
}
foreach path [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate $power_dir/ports.sdc]] {
    need $path
}

suppress_message STA 1212
foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
source $::so::annotate
set scene [sta::cmd_scene]

# ---- Instances -------------------------------------------------------------
set leaves [sta::network_leaf_instances]
set stream [open $out/instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
set unannotated 0
set pins 0
foreach inst $leaves {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $stream [join [list [bare [get_full_name $inst]] [get_property $inst ref_name] $internal $switching $leakage] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
        }
    }
}
close $stream
puts "instances: [llength $leaves], pins $pins, unannotated $unannotated"

# ---- Nets ------------------------------------------------------------------
# Each driven net with its driver, activity and the load that the power
# engine charges, split into wire and pins.
set stream [open $out/nets.tsv w]
puts $stream "net\tdriver\tdriver_cell\tdensity\tduty\twire_f\tpin_f"
set drivers {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "input"} {
        lappend drivers $pin
    }
}
$iterator finish
foreach inst $leaves {
    foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
        lappend drivers $pin
    }
}
foreach pin $drivers {
    if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
        set cell port
    } else {
        set net [$pin net]
        set cell [get_property [$pin instance] ref_name]
    }
    if {$net eq "NULL"} continue
    lassign [get_property $pin activity] density duty
    puts $stream [join [list [bare [get_full_name $net]] [bare [get_full_name $pin]] $cell $density $duty \
        [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]] \t]
}
close $stream

# ---- Connectivity ----------------------------------------------------------
set block [ord::get_db_block]
set stream [open $out/pins.tsv w]
puts $stream "instance\tpin\tdirection\tnet"
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $stream [join [list [bare [$inst getName]] [[$iterm getMTerm] getName] [$iterm getIoType] [bare [$net getName]]] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $stream [join [list port [bare [$bterm getName]] [$bterm getIoType] [bare [$net getName]]] \t]
}
close $stream

# ---- Register clock pins ---------------------------------------------------
# Every pin of a flop or latch but its clock is set to zero transitions with
# its duty kept, so the when conditions of the clock pin's power tables keep
# their weights. What internal power is left is the clock pin's own. The
# duties come from the activity file, since the timer reads them back
# rounded. Every activity is read before the first change, because a read
# after a change propagates the activity over the whole design again.
set registers {}
foreach inst $leaves {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [get_property $inst ref_name]]} {
        lappend registers $inst
    }
}
set clock_pins {}
set quiet {}
foreach inst $registers {
    set clock ""
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        if {[get_property $pin is_clock]} {
            set clock $pin
            continue
        }
        if {[$pin net] eq "NULL"} {
            lappend quiet $pin [lindex [get_property $pin activity] 1]
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} {
            fail "no activity for $name in $::so::annotate"
        }
        lappend quiet $pin [lindex $::so::activity($name) 1]
    }
    if {$clock eq ""} {
        fail "no clock pin on [get_full_name $inst]"
    }
    dict set clock_pins $inst [list $clock [lindex [get_property $clock activity] 0] [get_property $clock slew_max]]
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
}
set stream [open $out/clock_pins.tsv w]
puts $stream "instance\tcell\tclock_internal_w\tclock_density\tclock_slew_ns"
foreach inst $registers {
    lassign [dict get $clock_pins $inst] clock density slew
    set internal [lindex [sta::instance_power $inst $scene] 0]
    puts $stream [join [list [bare [get_full_name $inst]] [get_property $inst ref_name] $internal $density $slew] \t]
}
close $stream
puts "registers: [llength $registers]"
puts "PASS  diag_power  power tables written to $out"
