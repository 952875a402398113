# ----------------------------------------------------------------------------
# platform.tcl : ASAP7 views, threshold flavours and barred cells
# ----------------------------------------------------------------------------
# Only sets variables, so synthesis and layout can both source it.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ---- Threshold flavours ----------------------------------------------------
# LVT is the main flavour and comes first, so it sets the units and gives the
# flops and clock buffers. SLVT is capped at a quarter of the cells.
set vt_flavours {LVT SLVT RVT}
set vt_suffix   {LVT L SLVT SL RVT R}

# ---- Liberty ---------------------------------------------------------------
set lib_groups {
    AO      211120 .lib.gz
    INVBUF  220122 .lib.gz
    OA      211120 .lib.gz
    SIMPLE  211120 .lib.gz
    SEQ     220123 .lib
}

# The SRAM views exist at one typical corner only, and come last because
# their unit is the nanosecond.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34}

proc liberty_files {corner} {
    set files {}
    foreach vt $::vt_flavours {
        foreach {group date ext} $::lib_groups {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}${ext}
        }
    }
    foreach master $::macro_masters {
        lappend files $::lib_dir/$master.lib
    }
    return $files
}

# ---- LEF -------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# ---- Barred cells ----------------------------------------------------------
# Fractional drive cells crowd the pins. DFFHQx4 has no scan twin, and scan
# flops and clock gates are only placed on purpose.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ---- Main-flavour cells ----------------------------------------------------
set tap_cell    TAPCELL_ASAP7_75t_L
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set site_name   asap7sc7p5t
# Fill must exist in every flavour, since each flavour has its own implant.
set fill_cells {}
foreach vt $vt_flavours {
    set tag [dict get $vt_suffix $vt]
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
