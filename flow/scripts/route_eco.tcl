source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The routed wires are extracted, and each corner reads them by name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef

# The netlist for the hold swaps (route_hold_swap.tcl), without the cells that have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/5_4_eco.v
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# THRESHOLD SWAP
# The round only swaps cells to a faster threshold. The flavours share one layout, so the routing
# stays as it is. A round that also resizes or buffers needs a new detailed route, which here rerouted
# every net from fresh guides.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The global router watches every master swap, and crashes in that callback unless it is started.
# It then drops the wires of the swapped cells' nets, so this session writes no database.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TFE_ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_size_down -skip_buffering -verbose

# The swaps are written as a list, and route_eco_swap.py applies them to the routed database.
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
        continue
    }
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $before {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $after {}]} {
        utl::error FLW 971 "[$inst getName] changed from $before to $after, which needs routing."
    }
    puts $swaps "[$inst getName] $after"
}
close $swaps

foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end
}
