# ----------------------------------------------------------------------------
# setup.tcl : rob_top layout settings
# ----------------------------------------------------------------------------

# ---- Partition views -------------------------------------------------------
# The abstract and timing views of rob_bank come from the partition flow.
# The layout stages and timing rounds take the Liberty views timed on the
# layout tool's own extraction (layout_views beside the abstract's folder);
# the hand-off sessions name the views timed on sign-off's extraction by
# PARTITION_LIBS.
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/rob_bank/views"}]
set partition_libs  [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : "[file dirname $partition_views]/layout_views"}]
lappend macro_lefs $partition_views/rob_bank.lef

proc block_liberty_files {corner} {
    list $::partition_libs/rob_bank_$corner.lib
}

# ---- Outline ---------------------------------------------------------------
# The L is the smallest rectangle around the 2 x 2 partitions, the column, the
# channels and the host strip, less a notch at the lower left. The notch is
# frozen with the RTL: 2,291 sites by 826 rows, 123.71 x 223.02 um, which
# gave the units below 53% above it and the notch a fifth of the rectangle.
set core_utilization 0.53
set notch_sites      2291
set notch_rows       826
set core_margin      1.08
# Only M7 crosses a partition. The row channel carries the crossbar feeds of
# u_bank1 and u_bank3, and every line bit crosses the column channel once, in
# the host strip (place.tcl).
set channel_width    12.0
set column_width     30.0
# The host strip holds the output queue, and overflowed at 24 um.
set strip_height     30.0
set upper_left_units {u_order u_alloc u_tagctx u_regs u_xbar g_link\[0\] g_link\[1\] u_reset_sync}

# ---- Macros ----------------------------------------------------------------
# Partitions in R0, upper row u_bank0 and u_bank1, lower row u_bank2 and
# u_bank3, so one abstract and one pin plan serve all four.
set partition_order {u_bank0 u_bank1 u_bank2 u_bank3}
# Macro origins are multiples of the M4 and M5 track pitch, so that their
# pins stay on tracks and the router finds access points.
set macro_step      0.048
set macro_halo      1.08
set tap_distance    25

# Tag context SRAMs in the upper left corner, mirrored so that their pins
# face right into the gap beside each one.
set sram_master  fakeram7_256x34
set sram_gap     7.02

# ---- Pins ------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_depth            0.4
set notch_pin_setback    0.096

# ---- Routing ---------------------------------------------------------------
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4

# ---- Scan ------------------------------------------------------------------
# Chain k continues partition chain k mod 4 of u_bank(k/4) through a lockup
# latch and a top segment to scan_out[k]. The reset flops and the spare flops
# stay off the chains, since shifting must not reset the design.
set scan_exclude     {reset$* bank_rst_n* spare_*}
set scan_out_port    scan_out
set scan_en_port     scan_en
set scan_chains      16
set partition_chains 4
set lockup_latch     DHLx1_ASAP7_75t_L
set scan_band        5.4
set port_buffer      BUFx3_ASAP7_75t_SL

# ---- Spare cells -----------------------------------------------------------
# One group on a 30 um grid over the top's own rows. A grid point over a
# partition or an SRAM moves up to 15 um into the nearest rows, so the 12 um
# channels get a group every 30 um along them. The column beside the
# partitions holds one group per grid row at its left third, which left a
# cell at its right edge 22.2 um from the nearest group, so rows beyond
# 21.5 um of every group get one of their own. A grid square's corner is
# 21.2 um from its groups.
set spare_pitch      30.0
set spare_reach      15.0
set spare_hole_reach 21.5

# ---- Placement -------------------------------------------------------------
set place_density 0.60

# ---- Clock tree ------------------------------------------------------------
set clock_wire_layer       M5
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew         40
set latch_feed_reach       70.0
set clock_wire_reach       70.0
set sram_clock_cell        BUFx8_ASAP7_75t_L
set sram_feed_cell         BUFx16f_ASAP7_75t_L
set hold_margin            5

# Each SRAM clock buffer stands this far right of the SRAM clock pin and
# taps the tree this many levels above the nearest leaf buffer.
set sram_clock_pin         clk
set sram_clock_offset      3.0
set sram_clock_levels      2

# ---- Path classes ----------------------------------------------------------
# Setup classes reported at every stage, matched on a path's pins in order
set path_classes {
    host_ready     host_line_ready
    register_port  ahb_*
    issue_port     host_issue_*
    allocator      u_alloc.*
    tag_context    u_tagctx.g_ram*
    bank_lines     u_bank*/line_*
}

# ---- Global route ----------------------------------------------------------
set route_adjustment  0.25
set route_hold_margin 0

# ---- Timing round ----------------------------------------------------------
set eco_spef_dir      build/signoff/rob_top/parasitics
# The round aims 2 ps past the release margins of 10 ps setup and 5 ps hold,
# since its own timing lies about a picosecond from sign-off's and flat
# timing counts the register port's budgets from a slightly later clock.
set eco_setup_margin  12
set eco_hold_margin   7
set eco_pad_keep      20
