# PORT-SKEW ECO ON THE ROUTED DATABASE
# A port register whose clock arrives more than 90% of the port-skew limit away from the mean, late, has the
# clock buffers above it swapped to the fastest threshold, nearest the register first, one buffer a round,
# until it is under 90% at every corner or its branch is all SLVT. A swap moves every register below the
# buffer, so each round reports the whole spread again. The flavours share one layout, so the wires stay as
# they are. In r08 sign-off read the two u_collar_map pin_enable registers at
# +47.6 ps and a u_collar_fifo0 read-address register at +45.2 ps against 44.6 ps at SS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_skew_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_skew_eco.spef
}

source $::env(TFE_ROOT)/flow/scripts/port_skew.tcl
set offsets [report_port_skew routed]

# The first driver above the clock pin that is a buffer, inverter or clock gate not yet at SLVT,
# or "" where the walk meets a buffer swapped in this round, whose effect is not yet measured.
proc next_slower_driver {iterm round_swapped} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $round_swapped [$inst getName]]} {
            return ""
        }
        if {![regexp {^(BUF|INV|ICG)} $master]} {
            return ""
        }
        if {![string match *_ASAP7_75t_SL $master]} {
            return $inst
        }
        set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The global router watches every master swap and crashes in that callback unless it is started; it then
# drops the swapped cells' wires, so this session only writes the list of swaps.
global_route -start_incremental
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
    set late {}
    dict for {clock pins} $offsets {
        set limit [expr {0.05 * [[sta::find_clock $clock] period]}]
        dict for {pin times} $pins {
            if {[tcl::mathfunc::max {*}[dict values $times]] > 0.9 * $limit} {
                lappend late $pin
            }
        }
    }
    if {![llength $late]} {
        break
    }
    set changed 0
    set round_swapped {}
    foreach pin $late {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        set inst [next_slower_driver $iterm $round_swapped]
        if {$inst eq ""} {
            continue
        }
        set before [[$inst getMaster] getName]
        set after [regsub {_ASAP7_75t_(L|R)$} $before {_ASAP7_75t_SL}]
        replace_cell [$inst getName] $after
        dict set swapped [$inst getName] $after
        dict set round_swapped [$inst getName] 1
        incr changed
        utl::info FLW 993 "[$inst getName] $before to $after, for [sta::get_full_name $pin]."
    }
    if {!$changed} {
        break
    }
    set offsets [report_port_skew "routed, round $round"]
}

set swaps [open $::env(RESULTS_DIR)/5_5_skew_eco_swaps.txt w]
dict for {name master} $swapped {
    puts $swaps "$name $master"
}
close $swaps

foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
