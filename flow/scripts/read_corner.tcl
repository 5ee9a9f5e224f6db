# One corner's Liberty for a session of its own: TFE_CORNER is slow (SS), typical (TT) or fast (FF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $::env(TFE_CORNER)]
foreach threshold {LVT RVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${threshold}_${corner_tag}_nldm_2[12]*.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Hardened blocks read as their abstract, one view a corner (tfe_slice_slow.lib, tfe_slice_fast.lib)
if {[info exists ::env(TFE_BLOCK_LIB_DIR)]} {
    foreach library [lsort [glob $::env(TFE_BLOCK_LIB_DIR)/*_$::env(TFE_CORNER).lib]] {
        read_liberty $library
    }
}
