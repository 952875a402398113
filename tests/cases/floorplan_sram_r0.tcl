# ----------------------------------------------------------------------------
# floorplan_sram_r0.tcl : first data SRAM turned back to R0
# ----------------------------------------------------------------------------
# check_floorplan must fail on macros with this case.

set sram [lindex [insts_of_master fakeram_256x128] 0]
$sram setPlacementStatus PLACED
$sram setOrient R0
