# PLACED TIMING
# One corner a session, the constraints of one mode, wires estimated from the placement.
source $::env(TFE_ROOT)/flow/scripts/read_corner.tcl
read_db $::env(TFE_CHECK_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $::env(TFE_SDC)
estimate_parasitics -placement

puts "CORNER $::env(TFE_CORNER) MODE $::env(TFE_SDC_MODE)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min


report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout} -digits 1
