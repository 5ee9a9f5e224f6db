# SUPPLY CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
