# ----------------------------------------------------------------------------
# floorplan.tcl : rob_top L outline, partitions, SRAMs, pins and grid
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_views
read_verilog $build_dir/synth.v
link_design $block
read_constraints

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# ---- Region sizes ----------------------------------------------------------
# Synthesis keeps the unit prefix only on register names, so the units above
# the notch get the share of all cell area that their registers have. The
# SRAMs and the top's own registers count there too.
set cell_area      0.0
set sram_area      0.0
set register_area  0.0
set upper_left_reg 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "rob_bank"} continue
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^(DFF|SDF)} [$master getName]]} continue
    set register_area [expr {$register_area + $area}]
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name .] 0]
    if {$unit in $upper_left_units || [string first . $name] < 0} {
        set upper_left_reg [expr {$upper_left_reg + $area}]
    }
}
set upper_left_area [expr {$cell_area * $upper_left_reg / $register_area + $sram_area}]
set other_area      [expr {$cell_area + $sram_area - $upper_left_area}]

set partition [[ord::get_db] findMaster rob_bank]
set bank_w [microns [$partition getWidth]]
set bank_h [microns [$partition getHeight]]

# Die height and the width right of the notch follow from the partitions.
set die_h   [snap [expr {2 * $bank_h + $channel_width + $strip_height + 2 * $core_margin}] $row_height]

set notch_w [expr {$notch_sites * $site_width}]
set notch_h [expr {$notch_rows * $row_height}]

set bank_x0 [snap [expr {$notch_w + $core_margin + $column_width}] $macro_step]
set bank_x1 [snap [expr {$bank_x0 + $bank_w + $channel_width}] $macro_step]
set bank_y0 [expr {ceil($core_margin / $macro_step) * $macro_step}]
set bank_y1 [snap [expr {$bank_y0 + $bank_h + $channel_width}] $macro_step]
set core_x  [expr {$core_margin + ceil(($bank_x1 + $bank_w - $core_margin) / $site_width) * $site_width}]
set core_y  [expr {$die_h - $core_margin}]
set die_w   [expr {$core_x + $core_margin}]

puts [format "floorplan: upper left units %.1f um2, %.1f%% of the region above the notch, other cells %.1f um2" \
    $upper_left_area [expr {100 * $upper_left_area / ($notch_w * ($die_h - $notch_h))}] $other_area]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um (%.1f%% of the rectangle)" \
    $die_w $die_h $notch_w $notch_h [expr {100 * $notch_w * $notch_h / ($die_w * $die_h)}]]

# ---- Outline ---------------------------------------------------------------
# The die is the L itself. The link controller fills the notch.
set die_outline [list \
    0         $notch_h \
    $notch_w  $notch_h \
    $notch_w  0 \
    $die_w    0 \
    $die_w    $die_h \
    0         $die_h]
set inner_x [expr {$notch_w + $core_margin}]
set inner_y [expr {$notch_h + $core_margin}]
set core_outline [list \
    $core_margin $inner_y \
    $inner_x     $inner_y \
    $inner_x     $core_margin \
    $core_x      $core_margin \
    $core_x      $core_y \
    $core_margin $core_y]

initialize_floorplan -site $site_name -die_area $die_outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

# ---- Partitions ------------------------------------------------------------
set bank_places [list \
    u_bank0 [list $bank_x0 $bank_y1] \
    u_bank1 [list $bank_x1 $bank_y1] \
    u_bank2 [list $bank_x0 $bank_y0] \
    u_bank3 [list $bank_x1 $bank_y0]]

foreach {name place} $bank_places {
    place_macro -macro_name $name -location $place -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ---- Tag context SRAMs -----------------------------------------------------
set sram_x $core_margin
foreach inst [insts_of_master $sram_master] {
    set sram_w [microns [[$inst getMaster] getWidth]]
    set sram_h [microns [[$inst getMaster] getHeight]]
    set sram_y [expr {floor(($core_y - $sram_h) / $macro_step) * $macro_step}]
    place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    set sram_x [snap [expr {$sram_x + $sram_w + $sram_gap}] $site_width]
}

# ---- Rows and taps ---------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---- Pins ------------------------------------------------------------------
# Pins are spread evenly over a stretch of one edge, each on a track of its
# layer. The side names the direction from the edge into the die, which also
# serves the two edges of the notch.
set pin_tracks [dict create M4 {0.012 0.048} M5 {0.012 0.048}]

proc place_along {ports layer side edge from to} {
    lassign [dict get $::pin_tracks $layer] offset pitch
    set step  [expr {double($to - $from) / [llength $ports]}]
    set depth $::pin_depth
    set index 0
    foreach port $ports {
        set along  [expr {$from + ($index + 0.5) * $step}]
        set along  [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set inward [expr {$side in {up right} ? $edge + $depth / 2 : $edge - $depth / 2}]
        if {$side in {up down}} {
            place_pin -pin_name $port -layer $layer -location [list $along $inward] -pin_size [list 0.024 $depth]
        } else {
            place_pin -pin_name $port -layer $layer -location [list $inward $along] -pin_size [list $depth 0.024]
        }
        incr index
    }
}

proc link_ports {link} {
    set ports {}
    foreach field {valid ready credit tag* beat* poison length* data*} {
        lappend ports {*}[lsort -dictionary [ports_matching link${link}_$field]]
    }
    return $ports
}

# Links 0 and 1 on the top edge of the notch, 2 and 3 on its right edge, link 2
# nearer the inside corner where the crossbar sits. The router takes the notch
# for a wide obstruction, so these pins stand back from its edges by more than
# the wide-metal spacing of M4 and M5 (72 nm).
set half_w   [expr {$notch_w / 2}]
set half_h   [expr {$notch_h / 2}]
set notch_up [expr {$notch_h + $notch_pin_setback}]
set notch_rt [expr {$notch_w + $notch_pin_setback}]
place_along [link_ports 0] $pin_layer_vertical   up    $notch_up 2.0     $half_w
place_along [link_ports 1] $pin_layer_vertical   up    $notch_up $half_w [expr {$notch_w - 2.0}]
place_along [link_ports 2] $pin_layer_horizontal right $notch_rt $half_h [expr {$notch_h - 2.0}]
place_along [link_ports 3] $pin_layer_horizontal right $notch_rt 2.0     $half_h

# Register and issue ports above the upper left region
set ahb_end   [expr {0.55 * $notch_w}]
set issue_end $bank_x0
place_along [lsort -dictionary [ports_matching ahb_*]]        $pin_layer_vertical down $die_h 2.0      $ahb_end
place_along [lsort -dictionary [ports_matching host_issue_*]] $pin_layer_vertical down $die_h $ahb_end $issue_end

# Each line data pin stands above the same line pin of u_bank1, where the line
# merge ends and the output queue holds the bit (place.tcl). Spread along the
# whole strip, half the bits ran back across the column channel.
set line_x [dict create]
foreach mterm [$partition getMTerms] {
    if {![regexp {^line_data\[(\d+)\]$} [$mterm getName] -> bit]} continue
    set box [$mterm getBBox]
    dict set line_x $bit [expr {$bank_x1 + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
}
dict for {bit x} $line_x {
    place_pin -pin_name "host_line_data\[$bit\]" -layer $pin_layer_vertical \
        -location [list $x [expr {$die_h - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
}

# The control pins stand left of the data pins, above the column channel,
# nearest the output queue's clock gates, which host_line_ready enables.
set line_control {}
foreach field {valid ready tag* host_id* domain* poison error length*} {
    lappend line_control {*}[lsort -dictionary [ports_matching host_line_$field]]
}
set first_line [tcl::mathfunc::min {*}[dict values $line_x]]
place_along $line_control $pin_layer_vertical down $die_h [expr {$bank_x0 + $bank_w}] [expr {$first_line - 1.0}]

# Clock and reset at the foot of the column. The scan pins of the chains
# through the upper banks stand in the host strip, and those of the chains
# through the lower banks, with the test controls, in the row channel.
proc scan_pins {first last} {
    set ports {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $ports
}

set column_x  [expr {$notch_w + $core_margin + $column_width / 2}]
set channel_y [expr {$bank_y0 + $bank_h + $channel_width / 2}]
set strip_y   [expr {($bank_y1 + $bank_h + $core_y) / 2}]
set half_scan [expr {$scan_chains / 2}]
place_along {clk rst_n} $pin_layer_vertical up 0.0 [expr {$column_x - 1.0}] [expr {$column_x + 1.0}]
place_along [scan_pins 0 [expr {$half_scan - 1}]] $pin_layer_horizontal left $die_w \
    [expr {$strip_y - 3.0}] [expr {$strip_y + 3.0}]
place_along [concat {scan_en test_mode} [scan_pins $half_scan [expr {$scan_chains - 1}]]] $pin_layer_horizontal left $die_w \
    [expr {$channel_y - 3.0}] [expr {$channel_y + 3.0}]

# ---- Spare cells -----------------------------------------------------------
# Placed and fixed before the design's cells, so that every later placement
# works around them.
source flow/lib/spares.tcl
place_spare_groups $spare_pitch $spare_reach $spare_hole_reach

# ---- Power grid ------------------------------------------------------------
source flow/$block/pdn.tcl

# ---- Routing layers --------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

save_stage floorplan
