# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed level for its timing views (openroad)
# ----------------------------------------------------------------------------
# Reads the level's final DEF and writes BUILD/views.spef with OpenRCX, the
# platform's extraction rules and the platform's via resistances. Sign-off's
# timing and the hand-off's flat timing read parasitics extracted so, and a
# partition's views agree with them only when written from the same
# extraction: the layout tool's own extraction gives the partition about 8%
# more wire capacitance, which moves an arc through a weak driver on a long
# wire by more than the 5 ps that the hand-off allows. ASAP7 has one set of
# rules, so one extraction serves every corner.

source flow/lib/platform.tcl

set build_dir $::env(BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final.def

# ---- Via resistance --------------------------------------------------------
# The platform gives each cut layer's resistance in kilo-ohms to the timer's
# estimates; the extraction takes it from the database, in ohms.
set stream [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} {
            error "extract: $platform_dir/setRC.tcl names via layer $via, which the technology lacks"
        }
        $layer setResistance [expr {$kilo_ohms * 1000.0}]
        incr vias
    }
}
close $stream
if {$vias == 0} {
    error "extract: no via resistance read from $platform_dir/setRC.tcl"
}
puts "extract: resistance of $vias via layers from $platform_dir/setRC.tcl"

# ---- Extraction ------------------------------------------------------------
define_process_corner -ext_model_index 0 views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views.spef
