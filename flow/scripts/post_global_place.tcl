source $::env(TFE_ROOT)/flow/scripts/scan_stitch.tcl

# The buffer channels served the global placer only; the detailed placer takes any blockage as hard,
# which would keep taps and hold buffers out of them.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
