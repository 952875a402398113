# ----------------------------------------------------------------------------
# clock_slew.tcl : slew at every clock network pin of a final layout
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc verdict {status text} {
    puts "$status  clock_slew  $::block $::mode $::corner: $text"
    exit [expr {$status ne "PASS"}]
}

set mode     [setting CLOCK_SLEW_MODE func]
set corner   [setting CLOCK_SLEW_CORNER SS]
set layout   [setting CLOCK_SLEW_LAYOUT $build_dir/final.odb]
set sdc      [setting CLOCK_SLEW_SDC constraints/${block}_$mode.sdc]
set spef_dir [setting CLOCK_SLEW_SPEF_DIR ""]
set work     [setting CLOCK_SLEW_WORK build/checks/clock_slew]
set tag      ${block}_${mode}_$corner
file mkdir $work

# ---- Inputs ----------------------------------------------------------------
set libraries [liberty_files $corner]
if {[info procs block_liberty_files] ne ""} {
    lappend libraries {*}[block_liberty_files $corner]
}
foreach path [concat [list $layout $sdc $tech_lef] $cell_lefs $macro_lefs $libraries] {
    if {![file exists $path]} {
        verdict FAIL "no file $path"
    }
}
if {$spef_dir ne "" && ![file exists $spef_dir/$corner.spef]} {
    verdict FAIL "no parasitics $spef_dir/$corner.spef"
}

# ---- Design ----------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---- Limit -----------------------------------------------------------------
# The limit is taken from the constraints as the timer holds them, so a line
# that the timer did not take counts as missing.
write_sdc $work/$tag.sdc
set stream [open $work/$tag.sdc]
set written [read $stream]
close $stream
set clock_limits {}
foreach {line value clocks} [regexp -all -inline -line \
        {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $written] {
    foreach clock $clocks {
        dict set clock_limits $clock $value
    }
}
set clock_names [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clock_names]} {
    verdict FAIL "no clock in $sdc"
}
foreach clock $clock_names {
    if {![dict exists $clock_limits $clock]} {
        verdict FAIL "no set_max_transition -clock_path for clock $clock in $sdc"
    }
}
set sdc_limit [tcl::mathfunc::min {*}[dict values $clock_limits]]

# ---- Parasitics ------------------------------------------------------------
if {$spef_dir eq ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $work/$tag.spef
    read_spef $work/$tag.spef
    file delete $work/$tag.spef
} else {
    read_spef $spef_dir/$corner.spef
}

# ---- Clock network ---------------------------------------------------------
set block_db [ord::get_db_block]
set pins {}
set nets 0
foreach net [sta::find_all_clk_nets] {
    incr nets
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [sta::find_pin [$bterm getName]]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
}
if {![llength $pins]} {
    verdict FAIL "no clock network found"
}

# Every clock net needs its wires, since a net without them reads a slew
# that is far too small.
set network_names {}
foreach pin $pins {
    dict set network_names [get_full_name $pin] 1
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {[dict exists $network_names $name]} {
        lappend unannotated $name
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    verdict FAIL "no parasitic annotation report"
}
if {[llength $unannotated]} {
    verdict FAIL "[llength $unannotated] clock drivers without parasitics, such as [lindex $unannotated 0]"
}

# ---- Slews -----------------------------------------------------------------
# The timer holds each pin to the lower of the Liberty and SDC limits. A pin
# held to more than the clock path limit shows that the limit was not
# applied there.
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [$::block_db findInst [get_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[get_property $pin is_register_clock]} {
        return register
    }
    switch -glob [$master getName] {
        ICG*    { return gate }
        BUF*    -
        HB*     -
        INV*    { return buffer }
        default { return logic }
    }
}

set counts [dict create port 0 macro 0 register 0 gate 0 buffer 0 logic 0]
set seen {}
set rows {}
set over 0
set unapplied {}
set unread {}
foreach pin $pins {
    set name  [get_full_name $pin]
    set kind  [pin_kind $pin]
    set slew  [get_property $pin slew_max]
    set limit [sta::max_slew_check_limit $pin]
    dict incr counts $kind
    dict set seen $name 1
    if {$limit <= 0 || $limit > $sdc_limit + 1e-3} {
        lappend unapplied $name
        continue
    }
    if {$slew <= 0 && $kind ne "port"} {
        lappend unread $name
        continue
    }
    if {$slew > $limit} {
        incr over
    }
    lappend rows [list $name $kind $slew $limit [expr {$limit - $slew}]]
}

# Registers that the clock network misses would go unjudged. A spare
# group's flop is no register of the design: its clock is tied low by the
# group's tie cell, so it is counted apart, and only when its clock net is
# driven by that tie cell alone.
proc tied_spare_clock {pin} {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![string match spare_*_flop $inst]} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return 0
    }
    set cell [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
    return [string match TIELO* $cell]
}

set registers 0
set spares 0
set missed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $seen [get_full_name $pin]]} {
        incr registers
    } elseif {[tied_spare_clock $pin]} {
        incr spares
    } else {
        incr registers
        lappend missed [get_full_name $pin]
    }
}
set clocked [expr {$registers - [llength $missed]}]

set rows [lsort -real -index 4 $rows]
puts [format "%-60s %-9s %9s %9s %9s" pin kind "slew" "limit" "slack"]
foreach row [lrange $rows 0 9] {
    lassign $row name kind slew limit slack
    puts [format "%-60s %-9s %9.1f %9.1f %9.1f" $name $kind $slew $limit $slack]
}
foreach kind [dict keys $counts] {
    foreach row $rows {
        if {[lindex $row 1] eq $kind} {
            puts [format "worst %-9s %7.1f ps at %s" $kind [lindex $row 2] [lindex $row 0]]
            break
        }
    }
}
puts "clock nets $nets, pins [llength $pins]: [join [lmap {kind count} $counts { string cat "$kind $count" }] {, }]"
puts "registers clocked $clocked of $registers, clock path limit $sdc_limit ps; spare flops with a tied clock left out: $spares"

if {[llength $unapplied]} {
    verdict FAIL "the clock path limit is not applied at [llength $unapplied] pins, such as [lindex $unapplied 0]"
}
if {[llength $unread]} {
    verdict FAIL "no slew at [llength $unread] pins, such as [lindex $unread 0]"
}
if {[llength $missed]} {
    verdict FAIL "the clock network misses [llength $missed] of $registers register clock pins, such as [lindex $missed 0]"
}
lassign [lindex $rows 0] name kind slew limit
set worst [format "worst %.1f ps at %s (%s), limit %.1f ps, %d pins" $slew $name $kind $limit [llength $rows]]
if {$over} {
    verdict FAIL "$over pins over the limit, $worst"
}
verdict PASS $worst
