# CORNER PARASITICS
# The stock report reads the SPEF once for all corners, which leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# FINAL TIMING
foreach corner {slow fast} {
    puts "CORNER $corner"
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -scenes fast -path_delay min -format full_clock_expanded -digits 1
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PORT REGISTER ARRIVALS
source $::env(TFE_ROOT)/flow/scripts/port_skew.tcl
report_port_skew routed
