# ----------------------------------------------------------------------------
# handoff_reference.tcl : reference pin of the resolved SDC at one corner
# ----------------------------------------------------------------------------
# The resolved constraints name the clock pin nearest the mean arrival at SS.
# This writes, at one corner and mode, that pin's clock arrival and the
# arrival of the pin that the corner itself would pick.

source flow/lib/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc refuse {text} {
    puts "FAIL  handoff_reference: $text"
    exit 1
}

set corner      [setting HANDOFF_CORNER SS]
set mode        [setting HANDOFF_MODE func]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set out_file    [setting HANDOFF_OUT $handoff_dir/reference_${mode}_$corner.txt]
set resolved    $handoff_dir/${block}_$mode.sdc
set spef        $handoff_dir/spef/${block}_$corner.spef

foreach file [list $resolved $spef] {
    if {![file exists $file]} {
        refuse "no $file"
    }
}

# ---- Reference pin of the resolved SDC -------------------------------------
set stream [open $resolved]
set text [read $stream]
close $stream
set named [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $named] != 1} {
    refuse "$resolved names [llength $named] reference pins, not 1"
}
regexp {\{([^\}]+)\}} [lindex $named 0] -> resolved_pin

# ---- Design ----------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [liberty_files $corner] [block_liberty_files $corner]] {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/${block}_$mode.sdc
set corner_pin [get_full_name [lindex [at_mean_arrival clk] end]]

# ---- Arrivals --------------------------------------------------------------
set table [open $out_file w]
puts $table [format "%-6s %-6s %-9s %10s %10s  %s" corner mode pin late early name]
foreach {role name} [list resolved $resolved_pin corner $corner_pin] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        refuse "pin $name not found at $corner"
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        refuse "no clock arrival at $name at $corner"
    }
    puts $table [format "%-6s %-6s %-9s %10.2f %10.2f  %s" $corner $mode $role $late $early $name]
}
close $table
puts "PASS  handoff_reference: $mode $corner, $out_file"
