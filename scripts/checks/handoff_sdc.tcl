# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {LVT RVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${threshold}_$::env(CHECK_KIT_CORNER)_nldm_2[12]*.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# NETLISTS AND PARASITICS
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
foreach {pattern block_spef} $::env(CHECK_BLOCKS) {
    set instances [get_cells -quiet $pattern]
    if {[llength $instances] == 0} {
        puts "CHECK ERROR no instance matches $pattern"
        exit 1
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $block_spef
    }
}

# CONSTRAINTS
# The markers let the caller count the warnings that the file itself raises. The input driver and the
# derates, which the flow's view sessions leave out, are kept.
unset -nocomplain ::env(TFE_SDC_NO_DRIVER) ::env(TFE_SDC_NO_DERATE)
set ::clock_tree_built 1
puts "CHECK sdc begin"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "CHECK ERROR $message"
    exit 1
}
puts "CHECK sdc end"
set_propagated_clock [all_clocks]

# SLACK
set_cmd_units -time ps
foreach side {max min} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e9} {
        puts "CHECK $side none"
    } else {
        puts [format "CHECK %s %.4f" $side $worst]
    }
}
