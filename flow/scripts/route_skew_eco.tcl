# PORT-SKEW ECO ON THE ROUTED DATABASE
# A port register whose clock arrives further from the mean than the target, 90% of the port-skew limit
# unless TFE_PORT_SKEW_TARGET gives another share, has the clock buffers above it swapped, nearest the
# register first, one buffer a round: to the fastest threshold where it is late, to the slowest where it is
# early, until it is within the target at every corner or its branch has no cell left to swap. A swap moves
# every register below the buffer, so each round reports the whole spread
# again. The flavours share one layout, so the wires stay as they are. In r08 sign-off read the slice's two
# u_collar_map pin_enable registers at +47.6 ps against 44.6 ps at SS, and the cluster's port registers from
# -75.8 to +58.6 ps.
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

# The first buffer, inverter or clock gate above the clock pin that can still move the pin the way asked: to
# SLVT to make it earlier, to RVT to make it later. "" where the walk meets a cell swapped in this round,
# whose effect is not yet measured, or a cell of another kind.
proc next_driver {iterm round_swapped direction} {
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
        set end [expr {$direction eq "earlier" ? "SL" : "R"}]
        if {![string match *_ASAP7_75t_$end $master]} {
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
# The target is a share of the limit: 90% unless TFE_PORT_SKEW_TARGET gives another.
set target [expr {[info exists ::env(TFE_PORT_SKEW_TARGET)] ? $::env(TFE_PORT_SKEW_TARGET) : 0.9}]
utl::info FLW 994 [format "Port-skew target %.0f%% of the limit." [expr {100.0 * $target}]]
for {set round 1} {$round <= 4} {incr round} {
    set outliers {}
    dict for {clock pins} $offsets {
        set limit [expr {0.05 * [[sta::find_clock $clock] period]}]
        dict for {pin times} $pins {
            if {[tcl::mathfunc::max {*}[dict values $times]] > $target * $limit} {
                lappend outliers $pin earlier
            } elseif {[tcl::mathfunc::min {*}[dict values $times]] < -$target * $limit} {
                lappend outliers $pin later
            }
        }
    }
    if {![llength $outliers]} {
        break
    }
    set changed 0
    set round_swapped {}
    foreach {pin direction} $outliers {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        set inst [next_driver $iterm $round_swapped $direction]
        if {$inst eq ""} {
            continue
        }
        set before [[$inst getMaster] getName]
        if {$direction eq "earlier"} {
            set after [regsub {_ASAP7_75t_(L|R)$} $before {_ASAP7_75t_SL}]
        } else {
            set after [regsub {_ASAP7_75t_(L|SL)$} $before {_ASAP7_75t_R}]
        }
        replace_cell [$inst getName] $after
        dict set swapped [$inst getName] $after
        dict set round_swapped [$inst getName] 1
        incr changed
        utl::info FLW 993 "[$inst getName] $before to $after, [sta::get_full_name $pin] $direction."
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
