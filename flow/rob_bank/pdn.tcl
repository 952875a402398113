# ----------------------------------------------------------------------------
# pdn.tcl : rob_bank power grid and supply pins
# ----------------------------------------------------------------------------

# ---- Supply nets -----------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid -------------------------------------------------------------
# M6 straps are the partition supply pins, so the top reaches them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
# M5 straps stand at half the M6 pitch. At 5.4 um the rails in the channel
# mouths beside an SRAM halo ran up to 4 um to the nearest strap, and the
# repair buffers clustered there dropped 3.9 mV, over the partition's share
# of 3.8 mV.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- SRAM grid -------------------------------------------------------------
# The SRAM supply pins are M4 rails across the whole macro. M5 straps at half
# the core pitch run over each SRAM and join those rails to the M6 straps.
# The grid halo is half the row keep-out, so core straps still reach the
# first rails beside each SRAM.
set sram_grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
