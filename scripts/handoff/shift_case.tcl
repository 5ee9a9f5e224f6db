# The constraints hold scan_en at 1 in shift. OpenSTA takes that constant through each clock gate's SE pin
# and then drops the gate's rising arc, so every flop behind a gate would go untimed, the scan inputs'
# first flops among them. Here the constant sits on the scan flops' SE pins instead: the same shift paths
# are selected, and the gates pass the clock as they do on the tester.
# A timing view has no scan flop, so there the port is only set free, as in the session that wrote it.
proc hold_scan_flops_in_shift {} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
        -filter "lib_pin_name == SE"]
    if {[llength $scan_enables]} {
        set_case_analysis 1 $scan_enables
    }
    return [llength $scan_enables]
}
