# ----------------------------------------------------------------------------
# diag_hold_load.tcl : rob_top final layout timed as sign-off does
# ----------------------------------------------------------------------------
# Sourced by the hold pad scripts, which run in OpenROAD on the final DEF.
# One corner per session, as in sign-off, since the reference pin of the
# port budgets is chosen over every corner that a session holds.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "FAIL  diag_hold  $text"
    exit 1
}

set diag_build [setting DIAG_BUILD build]
set diag_out   [setting DIAG_OUT $diag_build/diag/hold]
set corner     [setting DIAG_CORNER FF]
set mode       [setting DIAG_MODE func]
file mkdir $diag_out

set ::env(BLOCK) rob_top
set ::env(PARTITION_VIEWS) $diag_build/rob_bank/views
source flow/lib/platform.tcl
source flow/rob_top/setup.tcl

# ---- Inputs ----------------------------------------------------------------
set layout    $diag_build/rob_top/final.def
set spef      $diag_build/signoff/rob_top/parasitics/$corner.spef
set sdc       constraints/rob_top_$mode.sdc

# Sign-off times with its own copies of the sequential libraries, whose clock
# gates lack the condition on their clock arc. With the kit's libraries a
# session that holds the scan enable at 1 loses the registers behind the
# clock gates. The copies are used wherever sign-off has one.
set libraries {}
foreach library [concat [liberty_files $corner] [block_liberty_files $corner]] {
    set copy $diag_build/signoff/rob_top/liberty[file normalize $library]
    lappend libraries [expr {[file exists $copy] ? $copy : $library}]
}
foreach path [concat [list $layout $spef $sdc $tech_lef] $cell_lefs $macro_lefs $libraries] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}
foreach library $libraries {
    if {[string match $diag_build/signoff/* $library]} {
        puts "diag_hold: sign-off's copy of [file tail $library]"
    }
}
puts "diag_hold: layout $layout"
puts "diag_hold: parasitics $spef"
puts "diag_hold: constraints $sdc at $corner"

# ---- Design ----------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_def $layout

# The constraints choose the reference pin of the port budgets on extracted
# clock latencies, so the parasitics come first. They are read once more
# after the constraints, since the timer keeps the reduced nets of the first
# timing and would not give the output ports their loads.
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# The mean arrival helper records its choice in OpenSTA. Elsewhere the
# constraints are written out and the pin read back.
set reference_pins {}
foreach key [array names ::clock_arrival::chosen] {
    lappend reference_pins [lindex [split $key ,] 1]
}
if {![llength $reference_pins]} {
    set written $diag_out/constraints_${mode}_$corner.sdc
    write_sdc $written
    set stream [open $written]
    foreach {line braced bare} [regexp -all -inline {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} [read $stream]] {
        set pin [string cat $braced $bare]
        if {$pin ni $reference_pins} {
            lappend reference_pins $pin
        }
    }
    close $stream
}
if {[llength $reference_pins] != 1} {
    fail "expected one reference pin for the port budgets, found [llength $reference_pins]"
}
set reference_pin [lindex $reference_pins 0]
puts "diag_hold: port budgets count from $reference_pin"
