# HAND-OFF LAYOUT VIEWS
# The timing views are written from this SPEF by scripts/handoff/exact_liberty.tcl, one corner and mode a
# session.
source $::env(TFE_ROOT)/flow/scripts/read_corner.tcl
read_db $::env(TFE_VIEWS_ODB)
set corner $::env(TFE_CORNER)
set views $::env(TFE_VIEWS_DIR)

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF comes from the same wires and rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/tfe_slice_$corner.spef

# ABSTRACT
# Every layer the slice uses is blocked over its whole area, the reserved M6 tracks included, so the top
# routes nothing over the slice below M7 and those tracks stay free. Pins stay where they were placed.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tfe_slice.lef
}
