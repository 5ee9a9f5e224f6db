source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_split.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# SETUP REPAIR
# Each twin loads its driver's input net, and net6137 sits on line_merge S10 paths. The repair runs in a
# session of its own, because after the split by odb it stops with EST-0104 (inconsistent parasitics).
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_split_repair.rpt

# CHECK
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
