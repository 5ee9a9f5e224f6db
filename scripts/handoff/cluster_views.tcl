read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)

# ABSTRACT
# The slices' obstructions come from their own abstract, which blocks M6 over each slice, reserved tracks
# included. handoff.py then opens the reserved tracks (open_tracks.py).
write_abstract_lef $out/tfe_cluster.lef

# PARASITICS
# The kit has one set of extraction rules, so the three corners' files come from the same wires and rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $out/tfe_cluster_$corner.spef
}
