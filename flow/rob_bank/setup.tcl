# ----------------------------------------------------------------------------
# setup.tcl : rob_bank layout settings
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------
# Outline frozen with the RTL at the starting utilization: 2,803 sites by
# 449 rows, 151.36 x 121.23 um
set core_utilization 0.53
set core_sites       2803
set core_rows        449
# Four rows of margin put the core edge on an odd multiple of 24 nm, so the
# M4 pins of SRAMs flipped top to bottom land on M4 tracks.
set core_margin      1.08
set macro_halo       2.0
set tap_distance     25

# SRAM row along the bottom edge, left to right. Each gap is a logic channel
# of equal width. Every SRAM is flipped top to bottom, so its read data pins
# face the read logic and line pins above. Pairs stand back to back, so that
# every pin edge faces a channel and three channels serve five SRAMs. The
# check SRAM sits in the middle, near all four beat decoders.
set sram_row {
    gap
    {fakeram_256x128 0 MX}
    {fakeram_256x128 1 R180}
    gap
    {fakeram_256x64  0 MX}
    {fakeram_256x128 2 R180}
    gap
    {fakeram_256x128 3 MX}
}

# ---- Pins ------------------------------------------------------------------
# The plan itself is frozen in pins.tcl, and the floorplan check holds it to
# these sides and layers.
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_sides {
    left  {xbar_*}
    top   {line_* done_* relaxed_* retire_* alloc_* err_* bist_* scan_in* scan_out*}
    right {clk rst_n scan_en test_mode}
}

# ---- Routing ---------------------------------------------------------------
set min_route_layer M2
set max_route_layer M6
set min_clock_layer M4
set route_adjustment 0.25

# ---- Scan ------------------------------------------------------------------
# The reset flop stays off the chains, because it drives every synchronous
# reset and shifting must not reset the partition. Spare flops stay off too.
set scan_exclude  {reset$* spare_*}
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_en_port  scan_en
set scan_chains   4
set scan_band     5.4
set port_buffer   BUFx3_ASAP7_75t_SL

# ---- Spare cells -----------------------------------------------------------
# One group on a 25 um grid. A grid point over an SRAM moves to the nearest
# logic channel at its height.
set spare_pitch   25.0
set spare_reach   25.0

# ---- Placement -------------------------------------------------------------
set place_density 0.60

# ---- Clock tree ------------------------------------------------------------
set clock_wire_layer  M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Flat timing reads hold inside a partition a few ps worse than the partition
# alone, so hold is repaired to 10 ps here.
set hold_margin       10
