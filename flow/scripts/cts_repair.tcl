# SRAM CLOCK PINS
set block [ord::get_db_block]
foreach feed $::macro_clock_feeds {
    lassign $feed macro_name pin_name gate_name
    set net [[[$block findInst $gate_name] findITerm CLK] getNet]
    [[$block findInst $macro_name] findITerm $pin_name] connect $net
    utl::info FLW 962 "$macro_name/$pin_name on [$net getName]."
}

# CONSTRAINTS
# The port budgets count from the tree's mean arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)
set_propagated_clock [all_clocks]

# The flow constraints leave scan_en and test_mode free at the functional period, for the hold repair of
# shift paths. Their setup is only timed in shift, at 4 ns, so it is not repaired here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end
}
report_tns -max
report_tns -min
