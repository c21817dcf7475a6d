# ======================================================================
# config.tcl
# Shared flow settings of lucknow-ilv
# ======================================================================

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set design_name lucknow_ilv
set threads     4

# The smallest accepted entry count comes nearest the planned 48,000
# cells (Synthesis runs, section 3).
set schedule_entries 32

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef

# The first flavour gives the flops, ties and clock buffers.
set vt_tags {L R SL}

set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty by corner
set corner_codes {slow SS fast FF typical TT}
foreach {corner code} $corner_codes {
    set libs_$corner {}
    foreach tag $vt_tags {
        set vt ${tag}VT
        lappend libs_$corner \
            $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
}

# Macro views (typical only, used at every corner)
set macro_name fakeram_256x64
set macro_lef  $platform_dir/lef/fakeram_256x64.lef
set macro_lib  $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 and are swapped
# for SDFHx1 after synthesis. SLVT buffers and inverters are barred to
# keep the SLVT share under 25%, because buffering otherwise takes them
# wherever drive is short.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4_ASAP7_75t_*
    BUF*_ASAP7_75t_SL
    INV*_ASAP7_75t_SL
}

set flop_cell      DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set buffer_cell    {BUFx2_ASAP7_75t_L A Y}
