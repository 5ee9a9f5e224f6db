# SLICE VIEWS FROM GLOBAL ROUTE
# Timing views of the slice on its global-route wires, for the cluster's clock tree to start while the slice
# is detailed-routed. One corner a session, without the input driver, as for the hand-off views
# (route_views.tcl). The hand-off views replace them once the slice is routed; the cluster's record compares
# the two insertion delays.
set ::env(TFE_SDC_NO_DRIVER) 1
set ::env(TFE_SDC_NO_DERATE) 1
set ::env(TFE_SDC_MODE) func
source $::env(TFE_ROOT)/flow/scripts/read_corner.tcl
read_db $::env(TFE_VIEWS_ODB)
set corner $::env(TFE_CORNER)
set views $::env(TFE_VIEWS_DIR)

set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)
set_input_transition $::env(TFE_CLOCK_TRANSITION) [get_ports clk]
set_propagated_clock [all_clocks]
# The flow's layer and clock-wire resistance, as at every stage
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $::env(TFE_ROOT)/flow/scripts/stage_setup.tcl
estimate_parasitics -global_routing

puts "CORNER $corner"
report_worst_slack -max
report_worst_slack -min
report_clock_latency

write_timing_model -library_name tfe_slice_$corner $views/tfe_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tfe_slice.lef
}
