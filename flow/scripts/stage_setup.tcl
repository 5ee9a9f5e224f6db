source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, where the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# ORFS writes the constraints back with write_sdc, which drops the derates, so every stage reads the
# project's constraints again over the written copy. After the tree the written copy already holds the
# port delays against the tree's reference register, and it is kept: replacing an input delay that has a
# reference pin can crash OpenSTA later in the session.
set tree_built 0
foreach clock [sta::all_clocks] {
    if {[$clock is_propagated]} {
        set tree_built 1
    }
}
if {!$tree_built} {
    read_sdc $::env(TFE_SDC)
}
