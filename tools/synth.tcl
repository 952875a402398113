# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for one block at the slow corner
# ----------------------------------------------------------------------------
# Run from the project root: gatesyn tools/synth.tcl BLOCK OUT_DIR SDC FILES..

lassign $argv block out_dir sdc_file
set rtl_files [lrange $argv 3 end]
source flow/lib/platform.tcl

set_thread_count 4

# ---- Libraries -------------------------------------------------------------
foreach lib [liberty_files SS] {
    read_liberty $lib
}
# Hardened partitions are timed by their own slow views.
if {[info exists ::env(SYNTH_PARTITION_LIBERTY)]} {
    foreach lib $::env(SYNTH_PARTITION_LIBERTY) {
        read_liberty $lib
    }
}
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# ---- Register policy -------------------------------------------------------
# Registers keep their names and polarity, so the RTL check and the
# equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---- Design ----------------------------------------------------------------
# Hardened partitions named in SYNTH_BLACKBOXES stay instances.
set read_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend read_options -blackbox $module
    }
}
read_rtl -top $block {*}$read_options $rtl_files
link_design $block
read_sdc -read_dir /opt/signoff $sdc_file

# ---- Build -----------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# ---- Reports ---------------------------------------------------------------
report_results
report_cell_usage
report_checks -path_count 5
report_wns
report_tns
