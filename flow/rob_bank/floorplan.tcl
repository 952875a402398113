# ----------------------------------------------------------------------------
# floorplan.tcl : rob_bank core, SRAM row, pins, taps and grid
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_views
read_verilog $build_dir/synth.v
link_design $block
read_constraints

# ---- Core size -------------------------------------------------------------
# The core is the outline frozen with the RTL (53% starting utilization of
# the synthesized cells and SRAMs), so a netlist change cannot move the die.
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set row_height  [microns [$site getHeight]]
set site_width  [microns [$site getWidth]]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um, %.1f%% utilization" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---- SRAM row --------------------------------------------------------------
set sram_width 0.0
set gap_count  0
foreach item $sram_row {
    if {$item eq "gap"} {
        incr gap_count
    } else {
        lassign $item master index
        set inst [lindex [insts_of_master $master] $index]
        set sram_width [expr {$sram_width + [microns [[$inst getMaster] getWidth]]}]
    }
}
set gap_width [expr {floor(($core_width - $sram_width) / $gap_count / $site_width) * $site_width}]

set x $core_margin
foreach item $sram_row {
    if {$item eq "gap"} {
        set x [expr {$x + $gap_width}]
        continue
    }
    lassign $item master index orientation
    set inst [lindex [insts_of_master $master] $index]
    place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
}
puts [format "floorplan: logic channels %.2f um wide" $gap_width]

# ---- Rows and taps ---------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---- Pins ------------------------------------------------------------------
# The pin plan is frozen with the outline, since the top's floorplan and every
# bank feed are laid out against it.
source flow/$block/pins.tcl
source flow/$block/scan_pins.tcl

# ---- Spare cells -----------------------------------------------------------
# Placed and fixed before the design's cells, so that every later placement
# works around them.
source flow/lib/spares.tcl
place_spare_groups $spare_pitch $spare_reach

# ---- Power grid ------------------------------------------------------------
source flow/$block/pdn.tcl

# ---- Routing layers --------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

save_stage floorplan
