# HAND-OFF VIEWS
# One corner a session: with several loaded, write_timing_model gives every view the slow clock-to-output.
# The constraints are read in func mode without their input driver, which write_timing_model would add to
# every arc, and without their derates, which the cluster applies to the view's arcs.
set ::env(TFE_SDC_NO_DRIVER) 1
set ::env(TFE_SDC_NO_DERATE) 1
set ::env(TFE_SDC_MODE) func
source $::env(TFE_ROOT)/flow/scripts/read_corner.tcl
read_db $::env(TFE_VIEWS_ODB)
set corner $::env(TFE_CORNER)
set views $::env(TFE_VIEWS_DIR)

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF comes from the same wires and rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/tfe_slice_$corner.spef

# CONSTRAINTS
# The budgets' reference register is found on the extracted tree, and the SPEF is read again after the
# constraints' set_load.
read_spef $views/tfe_slice_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)

# The clock reaches the slice's pin through the cluster's trunk with the transition given here, not the
# ideal edge that would otherwise be modelled; the clock tree paths and the input checks depend on it.
set_input_transition $::env(TFE_CLOCK_TRANSITION) [get_ports clk]
read_spef $views/tfe_slice_$corner.spef

puts "CORNER $corner"
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_latency

# TIMING MODEL
write_timing_model -library_name tfe_slice_$corner $views/tfe_slice_$corner.lib

# ABSTRACT AND CONSTRAINTS
# Every layer the slice uses is blocked over its whole area, the reserved M6 tracks included, so the top
# routes nothing over the slice below M7 and those tracks stay free. Pins stay where they were placed.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tfe_slice.lef
    write_sdc -no_timestamp $views/tfe_slice_func.sdc
}
