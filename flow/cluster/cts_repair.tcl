# TREE RULES ON M6
# The tree's root nets get twice the spacing on every layer. Every free M6 track lies one pitch from a
# reserved one, so no on-grid M6 wire of theirs can keep that (the two router markers of runs/r12): on M6 the
# rules ask the layer's own spacing, and keep their width.
set m6 [[ord::get_db_tech] findLayer M6]
foreach rule [[ord::get_db_block] getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $m6]
    if {$layer_rule ne "NULL"} {
        puts "[$rule getName]: M6 spacing [$layer_rule getSpacing] to [$m6 getSpacing] nm"
        $layer_rule setSpacing [$m6 getSpacing]
    }
}

# SPINE LEAVES AND SLICE BRANCHES
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TFE_ROOT)/flow/cluster/clock_arrivals.tcl
source $::env(TFE_ROOT)/flow/cluster/leaf_balance.tcl
balance_leaves 15e-12 5e-12 4
source $::env(TFE_ROOT)/flow/cluster/slice_clocks.tcl

# CONSTRAINTS
# The port budgets count from the tree's mean arrival, so the constraints are read again once the tree,
# its balance and the slice branches are in place.
set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)
set_propagated_clock [all_clocks]

# The flow constraints leave scan_en and test_mode free at the functional period, for the hold repair of
# shift paths. Their setup is only timed in shift, at 4 ns, so it is not repaired here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns

# SCAN CHAINS
source $::env(TFE_ROOT)/flow/scripts/scan_reorder.tcl
estimate_parasitics -placement

# LONG NETS
# In r08 the routed nets over the slew limit were weak drivers (INVx1, BUFx2) on long runs across the
# cluster to slice pins, such as scan_in[0] from its pin on the south edge to slice 0 in the north-west.
# The 20% slew margin on estimated wires did not cover them, so no net stays longer than 100 um unbuffered.
repair_design -max_wire_length 100 -slew_margin 20

# The balanced tree before any repair, kept for analysis
write_db $::env(RESULTS_DIR)/4_0_cts_balanced.odb

# SCAN INPUT HOLD
# The hold of a chain's first flop from its scan_in port was the one miss that the tree's repair could not
# mend: in r08 and in the first r09 tree it stalled on it for thousands of buffers that changed no slack.
# Each such shift input gets delay buffers of its own ahead of the repair, until its hold is met with the
# repair's margin at both corners.
set scan_in_buffers 0
foreach port [get_ports {scan_in[*]}] {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        if {[$pin is_top_level_port]} {
            continue
        }
        for {set step 0} {$step < 8 && [get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {incr step} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name scan_in_delay_$scan_in_buffers
            incr scan_in_buffers
            estimate_parasitics -placement
        }
        if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
            utl::warn FLW 997 "[get_full_name $pin] from [get_full_name $port]: hold slack [get_property $pin slack_min] after 8 buffers."
        }
    }
}
utl::info FLW 997 "Scan inputs: $scan_in_buffers delay buffers."

# TIMING REPAIR
# Repair may take out a port's buffer, so the ports are looked at again before legalization. Hold repair is
# held to 10% of the instances, so that an endpoint it cannot mend does not fill the spine with buffers; what
# it leaves shows in the reports below and in the later stages.
if {[catch {repair_timing_helper -max_buffer_percent 10} message]} {
    utl::warn FLW 998 "Repair stopped: $message"
}
source $::env(TFE_ROOT)/flow/cluster/port_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_arrivals
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# PORT REGISTER ARRIVALS
source $::env(TFE_ROOT)/flow/scripts/port_skew.tcl
report_port_skew cts
