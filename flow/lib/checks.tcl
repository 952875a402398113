# ----------------------------------------------------------------------------
# checks.tcl : stage gates on constraints, macros and supplies
# ----------------------------------------------------------------------------

# ---- Constraints -----------------------------------------------------------
# Any object that a constraint names and the design lacks stops the stage,
# as does any endpoint, clock pin or port that check_setup reports.
proc read_constraints_strict {} {
    utl::teeStringBegin
    read_constraints
    set text [utl::teeStringEnd]
    set missing [regexp -all -line {not found} $text]
    if {$missing} {
        error "constraints: $missing commands name objects that the design lacks"
    }
}

# The spare flops' clock pins are tied low until an ECO uses them, so they
# are the only unclocked register pins allowed.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set text [string trim [utl::teeStringEnd]]
    set sections {}
    set spares 0
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)$} $line -> pin] && [llength $sections]} {
            if {[string match spare_*/CLK $pin] && [string match *unclocked* [lindex $sections end 0]]} {
                incr spares
                continue
            }
            lset sections end 1 [expr {[lindex $sections end 1] + 1}]
        } elseif {[string trim $line] ne ""} {
            lappend sections [list $line 0]
        }
    }
    set gaps [lmap section $sections {
        expr {[lindex $section 1] || ![string match *unclocked* [lindex $section 0]] ? [lindex $section 0] : [continue]}
    }]
    if {[llength $gaps]} {
        error "constraints: check_setup reports gaps: [join $gaps {; }]"
    }
    puts "check: constraints complete, $spares spare flop clock pins tied low"
}

# ---- Macros ----------------------------------------------------------------
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isFixed]} {
            puts "check: macro $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: macro $name leaves the core"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "check: macro $name is off the manufacturing grid"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "check: macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} {
        error "macros: $faults faults"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# ---- Supplies --------------------------------------------------------------
proc check_supplies {args} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                incr faults
            }
        }
    }
    if {$faults} {
        error "supplies: $faults unconnected supply pins"
    }
    check_power_grid -net VDD {*}$args
    check_power_grid -net VSS {*}$args
    puts "check: supplies connected"
}
