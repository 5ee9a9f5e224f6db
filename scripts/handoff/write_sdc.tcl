# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $::env(HANDOFF_CORNER)]
foreach threshold {LVT RVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${threshold}_${corner_tag}_nldm_2[12]*.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# NETLISTS AND PARASITICS
# A cluster is read flat: each slice instance gets the slice's SPEF under its own path.
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
foreach {pattern block_spef} $::env(HANDOFF_BLOCKS) {
    foreach instance [get_cells $pattern] {
        read_spef -path [get_full_name $instance] $block_spef
    }
}

# CONSTRAINTS
# The source constraints place the port budgets against a register near the mean clock arrival of this
# corner, which they find on the propagated tree. The input driver and the derates, which the flow's view
# sessions leave out, are kept.
unset -nocomplain ::env(TFE_SDC_NO_DRIVER) ::env(TFE_SDC_NO_DERATE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)
set_propagated_clock [all_clocks]

# The file is written in ps and fF, which the caller declares at its head.
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
