# ----------------------------------------------------------------------------
# pdn.tcl : rob_top grid from rails to the bump straps
# ----------------------------------------------------------------------------

source flow/$block/bumps.tcl

# ---- Supply nets -----------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid -------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# Rails and M5/M6 straps as in the partition, cut around it
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run over the partitions. At a 5.4 um pitch a pair takes about 24%
# of the M7 tracks, which leaves room for the lower banks' lines. At 10.8 um
# the drop at the lower banks was 2.1% on VSS.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.0 -pitch 5.4 -offset 2.0

# M8 and M9 carry power only, in pairs every eighth of the bump pitch. A pair
# is centred on each bump row and column, so every bump lands on straps of
# its own net. With pairs every half pitch, sign-off read 8.9% of static drop,
# since M9 has 0.4 ohm a square; the straps stay under the 2 um width limit.
lassign [bump_origin $die_w $die_h $notch_h] bump_x bump_y
set pair_pitch  [expr {$bump_pitch / 8}]
set pair_width  1.8
set pair_space  [expr {$pair_pitch / 2 - $pair_width}]
set pair_offset [expr {($pair_width + $pair_space) / 2}]
set m8_offset   [expr {fmod($bump_y - $pair_offset - $core_margin + 10 * $pair_pitch, $pair_pitch)}]
set m9_offset   [expr {fmod($bump_x - $pair_offset - $core_margin + 10 * $pair_pitch, $pair_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $pair_width -spacing $pair_space -pitch $pair_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $pair_width -spacing $pair_space -pitch $pair_pitch -offset $m9_offset

# The default via arrays above M6 break the cut spacing, so their pitch is set.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---- Partitions ------------------------------------------------------------
# Their M6 straps are their supply pins, joined from the M7 straps above.
define_pdn_grid -name partitions -macro -cells rob_bank -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ---- Tag context SRAMs -----------------------------------------------------
# The supply pins are M4 bars, picked up by M5 straps over each SRAM. A halo
# under the row cut keeps the rail below each SRAM on the core straps.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# The bumps are the only sources, so the grid has no pins to check against.
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# ---- Bump sources ----------------------------------------------------------
write_bump_sources $build_dir/bump_sources.toml $die_w $die_h $notch_w $notch_h
