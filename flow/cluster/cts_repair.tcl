# CONSTRAINTS
# The port budgets count from the tree's mean arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)
set_propagated_clock [all_clocks]

# The flow constraints leave scan_en and test_mode free at the functional period, for the hold repair of
# shift paths. Their setup is only timed in shift, at 4 ns, so it is not repaired here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

source $::env(TFE_ROOT)/flow/cluster/clock_arrivals.tcl
source $::env(TFE_ROOT)/flow/cluster/slice_clocks.tcl
estimate_parasitics -placement
report_clock_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
# Repair may take out a port's buffer, so the ports are looked at again before legalization.
repair_timing_helper
source $::env(TFE_ROOT)/flow/cluster/port_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_arrivals
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# PORT REGISTER ARRIVALS
source $::env(TFE_ROOT)/flow/scripts/port_skew.tcl
report_port_skew cts
