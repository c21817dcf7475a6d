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

# The kit's delay cells, barred above with every *xp* cell, are let in
# for the hold repairs alone (flow/cts.tcl, flow/route.tcl). With
# BUFx2_ASAP7_75t_R as the only hold buffer, run rel7 held 12,982 hold
# cells; at the west edge they brought the cells to 93% of the area of
# the densest 10 um bins, where detailed routing kept its last violation
# from iteration 35 on. On rel7's tree, the tree stage's hold repair with
# these cells reported 932 hold buffers inserted against 9,517, the
# database then held 4,724 cells named hold* (all but two HB4xp67)
# against 12,186, and the densest 10 um bin fell from 93% to 79%; setup
# at SS after it read -6.0 ps against -32.5 (runs/route.rst, section
# 32).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set flop_cell      DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set buffer_cell    {BUFx2_ASAP7_75t_L A Y}
