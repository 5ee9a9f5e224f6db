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

# Hardened blocks read as their views, one a corner: the late view, and at the fast corner, where hold binds,
# the early one (tfe_slice_fast_min.lib) where the folder has it
if {[info exists ::env(TFE_BLOCK_LIB_DIR)]} {
    set block_corner $::env(TFE_CORNER)
    if {$block_corner eq "fast" && [llength [glob -nocomplain $::env(TFE_BLOCK_LIB_DIR)/*_fast_min.lib]]} {
        set block_corner fast_min
    }
    foreach library [lsort [glob $::env(TFE_BLOCK_LIB_DIR)/tfe_slice_$block_corner.lib]] {
        read_liberty $library
    }
}
