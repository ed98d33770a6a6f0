# ASAP7 platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours: LVT first, SLVT for critical paths
set vt_flavours {L SL}
set vt_names {L LVT SL SLVT}

# Corners: SS (slow) for setup, FF (fast) for hold, TT (typical) for power
set corner_tags {slow SS fast FF typical TT}

# Technology and cell views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $vt_flavours { string cat $lef_dir/asap7sc7p5t_28_ $flavour _1x_220121a.lef }]
set macro_names {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap name $macro_names { string cat $lef_dir/ $name .lef }]
set macro_libs [lmap name $macro_names { string cat $lib_dir/ $name .lib }]

# Return the standard-cell Liberty files of one corner (SS, FF or TT)
proc cell_libs {corner} {
    global lib_dir vt_flavours vt_names
    set files {}
    foreach flavour $vt_flavours {
        set vt [dict get $vt_names $flavour]
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# Cells kept out of the design. DFFHQx4 has no scan twin, the fractional sizes crowd the pins, scan
# flops come only from the scan step, clock gates from the RTL and the synthesis of enables, and latches
# are not used.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*
    SDF*_ASAP7* ICG*_ASAP7*
}

# Site, taps and layers
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# Layouts for the GDS stream. The fakeregfile macros have no layout and stay abstracts.
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap flavour $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds }]
set gds_allow_empty {fakeregfile_.*}
