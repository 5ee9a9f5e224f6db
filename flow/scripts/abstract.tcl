# EARLY ABSTRACT
# One corner a session: with several loaded, write_timing_model gives every view the slow clock-to-output.
# The constraints are read without their input driver, which write_timing_model would add to every arc.
set ::env(TFE_SDC_NO_DRIVER) 1
set ::env(TFE_SDC_NO_DERATE) 1
set ::env(TFE_SDC_MODE) func
source $::env(TFE_ROOT)/flow/scripts/read_corner.tcl
read_db $::env(TFE_ABSTRACT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(TFE_SDC)
set_input_transition $::env(TFE_CLOCK_TRANSITION) [get_ports clk]
estimate_parasitics -placement

# The model would otherwise carry the source latency of the ideal clock.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tfe_slice_$::env(TFE_CORNER) $::env(TFE_ABSTRACT_DIR)/tfe_slice_$::env(TFE_CORNER).lib
if {$::env(TFE_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TFE_ABSTRACT_DIR)/tfe_slice.lef
}
