# ----------------------------------------------------------------------------
# floorplan_scan_pin_right.tcl : one scan input moved to the right edge
# ----------------------------------------------------------------------------
# check_floorplan must fail on pin-sides and scan-chains with this case.

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {scan_in[0]} -layer M4 \
    -location [list [expr {[microns [$die xMax]] - 0.042}] 100.044] -pin_size {0.084 0.024}
