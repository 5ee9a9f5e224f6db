# HOLD AND SLEW ROUND ON THE ROUTED DATABASE
# Repair on extracted wires, for what the threshold swaps cannot mend: hold buffers and slew buffers. Cells
# that were there before stay where they are; the new and resized cells are legalized around them, the nets
# on their pins lose their wires, and the router routes those nets again from the global route's guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_repair_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_6_repair_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
set masters {}
set locked {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
repair_design -slew_margin 0 -verbose
repair_timing -hold -hold_margin $::env(TFE_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# REROUTE
# Every net on a new or resized cell is routed again.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
utl::info FLW 994 "Repair round: $changed new or resized cells."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_repair_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
