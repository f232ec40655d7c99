# ASAP7 kit files, read where the platform installs them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The first flavour gives the flops, clock buffers, taps and ties.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

# Liberty by corner
foreach corner {SS TT FF} {
    set liberty($corner) {}
    foreach vt $vt_flavours {
        set name [dict get $vt_names $vt]
        lappend liberty($corner) \
            $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    lappend liberty($corner) $macro_lib
}
set primary_vt [lindex $vt_flavours 0]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names $primary_vt]_SS_nldm_220123.lib

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$primary_vt
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set make_tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl

proc read_kit_liberty {corner} {
    suppress_message STA 1212
    foreach lib $::liberty($corner) {
        read_liberty $lib
    }
}
