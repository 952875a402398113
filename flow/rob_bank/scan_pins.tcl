# ----------------------------------------------------------------------------
# scan_pins.tcl : rob_bank scan pins on the top edge
# ----------------------------------------------------------------------------

# The scan pins stand at the right end of the top edge, past the last line
# pin and short of the M5 straps at 147.18 um, on M5 tracks. The top and left
# edges are the only ones that face the top's rows at all four instances.
set scan_pin_x    144.012
set scan_pin_step 0.192
set die_top [microns [[[ord::get_db_block] getDieArea] yMax]]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list $scan_in_port $scan_out_port] {
        place_pin -pin_name "$port\[$chain\]" -layer M5 \
            -location [list $scan_pin_x [expr {$die_top - 0.042}]] -pin_size {0.024 0.084}
        set scan_pin_x [expr {$scan_pin_x + $scan_pin_step}]
    }
}
