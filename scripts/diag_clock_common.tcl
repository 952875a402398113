# ----------------------------------------------------------------------------
# diag_clock_common.tcl : settings, net figures and the clock network walk
# ----------------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL  diag  $text"
    exit 1
}

proc need_files {paths} {
    foreach path $paths {
        if {![file exists $path]} {
            fail "no file $path"
        }
    }
}

# ---- Geometry --------------------------------------------------------------
proc microns {dbu} {
    format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc location {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro's own pin, since its centre says little
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [location [$iterm getInst]]
    }
    list [microns $x] [microns $y]
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.000
    }
    microns [$wire getLength]
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.000
    }
    microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

# The die polygon, the rows, the macros and the ports, from which the notch's
# inside corner and the regions round it are found.
proc write_outline {path} {
    set block [ord::get_db_block]
    set stream [open $path w]
    puts $stream [join {kind name x0 y0 x1 y1} \t]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        puts $stream [join [list die point [microns $x] [microns $y] "" ""] \t]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $stream [join [list row [$row getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $stream [join [list macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        puts $stream [join [list port [$bterm getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
    close $stream
}

# ---- Timer names and figures -----------------------------------------------
proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc owner {pin} {
    set name [get_full_name $pin]
    string range $name 0 [expr {[string last / $name] - 1}]
}

# Late and early arrival of the rising clock, and the worse slew
proc figures {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew  [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$late eq "" || $early eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    list [format %.3f $late] [format %.3f $early] [format %.3f $slew]
}

# ---- Port budget reference -------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC helper picks in this tool apart from sign-off. Writes both
# registers with their late and early arrival here.
proc write_references {stream reference_sdc} {
    need_files [list $reference_sdc]
    set file [open $reference_sdc]
    set text [read $file]
    close $file
    if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> theirs]} {
        fail "no reference pin in $reference_sdc"
    }
    set ours [lindex [at_mean_arrival clk] end]
    foreach {label pin} [list reference_ours [get_full_name $ours] reference_signoff $theirs] {
        set pin [get_pins $pin]
        puts $stream [join [list $label [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
    }
}

# ---- Clock network ---------------------------------------------------------
# Buffers pass the clock on, and so does a clock gate from its CLK pin. Every
# other pin that a clock net reaches is a sink. Writes PREFIX_cells.tsv,
# PREFIX_sinks.tsv and PREFIX_nets.tsv. Only the rising clock is followed,
# so an inverter in the tree stops the walk.
proc walk_clock {port_name prefix} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no $port_name port or net"
    }
    set cell_file [open ${prefix}_cells.tsv w]
    set sink_file [open ${prefix}_sinks.tsv w]
    set net_file  [open ${prefix}_nets.tsv w]
    puts $cell_file [join {cell master x y parent in_late in_early in_slew out_late out_early out_slew fanout net wire_um hpwl_um} \t]
    puts $sink_file [join {pin master parent late early slew x y} \t]
    puts $net_file  [join {net driver fanout wire_um hpwl_um} \t]

    set queue [list [list [$port getNet] $port_name]]
    set cells 0
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent
        set loads [loads_of $net]
        puts $net_file [join [list [$net getName] $parent [llength $loads] [routed_length $net] [half_perimeter $net]] \t]
        foreach iterm $loads {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [sta_pin $iterm]
            if {[string match INV* $master]} {
                fail "inverter [$inst getName] in the clock network; rising arrivals would read the wrong edge"
            }
            set passes [expr {[regexp {^(BUF|HB)} $master] \
                || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}]
            if {!$passes} {
                puts $sink_file [join [concat [get_full_name $pin] $master $parent [figures $pin] [pin_location $iterm]] \t]
                incr sinks
                continue
            }
            set output NULL
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set output $other
                }
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                fail "clock cell [$inst getName] drives no net"
            }
            set out_net [$output getNet]
            puts $cell_file [join [concat [owner $pin] $master [location $inst] $parent [figures $pin] \
                [figures [sta_pin $output]] [llength [loads_of $out_net]] [$out_net getName] \
                [routed_length $out_net] [half_perimeter $out_net]] \t]
            incr cells
            lappend queue [list $out_net [owner $pin]]
        }
    }
    close $cell_file
    close $sink_file
    close $net_file
    if {!$cells || !$sinks} {
        fail "clock network of $port_name has $cells cells and $sinks sinks"
    }
    puts "diag: $cells clock cells and $sinks sinks under $port_name"
}
