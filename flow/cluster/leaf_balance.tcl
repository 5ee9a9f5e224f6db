# LEAF BALANCE
# The tree builder balances the spine's gated branches against the free-running ones only coarsely: after
# the r08 tree the spine's registers spread from 442 to 571 ps at SS, which put 348 port registers beyond the
# port-skew limit and took 6,629 hold buffers. Each leaf net whose registers arrive early gets delay buffers
# at its root, so that every leaf lies close below the late end. It works at SS and reports FF.

# {leaf net {slow fast}...}: the arrival of every spine register, by the net on its clock pin
proc leaf_arrivals {} {
    estimate_parasitics -placement
    set leaves {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set net [$pin net]
        dict lappend leaves [sta::get_full_name $net] [list [dict get $corners slow] [dict get $corners fast] $net]
    }
    return $leaves
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The arrival below which only the given share of registers lies, in seconds at SS
proc arrival_quantile {leaves share} {
    set times {}
    dict for {name registers} $leaves {
        foreach register $registers {
            lappend times [lindex $register 0]
        }
    }
    set times [lsort -real $times]
    return [lindex $times [expr {int($share * ([llength $times] - 1))}]]
}

proc report_leaves {stage} {
    set leaves [leaf_arrivals]
    foreach corner {slow fast} index {0 1} {
        set times {}
        dict for {name registers} $leaves {
            foreach register $registers {
                lappend times [lindex $register $index]
            }
        }
        utl::info FLW 995 [format "Spine registers %s %s: %d on %d leaves, %.1f to %.1f ps, mean %.1f ps." $stage $corner \
            [llength $times] [dict size $leaves] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {[mean $times] * 1e12}]]
    }
    return $leaves
}

# Leaves more than the tolerance below the target, which lies the given time under the 98th percentile,
# get one delay buffer a round at their root.
proc balance_leaves {below tolerance rounds} {
    set leaves [report_leaves "before balance"]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set target [expr {[arrival_quantile $leaves 0.98] - $below}]
        set early {}
        dict for {name registers} $leaves {
            set arrival [mean [lmap register $registers { lindex $register 0 }]]
            if {$arrival < $target - $tolerance} {
                lappend early [lindex $registers 0 2]
            }
        }
        if {![llength $early]} {
            break
        }
        foreach net $early {
            set db_net [sta::sta_to_db_net $net]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -buffer_name leaf_delay_${round}_$added \
                -net_name leaf_delay_${round}_${added}_clk
            # insert_buffer may append a number to the names it is given, so the buffer is found by its input.
            foreach load [$db_net getITerms] {
                if {[string match leaf_delay_${round}_$added* [[$load getInst] getName]]} {
                    [[[$load getInst] findITerm Y] getNet] setSigType CLOCK
                }
            }
            incr added
        }
        set leaves [report_leaves "balance round $round, [llength $early] leaves delayed"]
    }
    utl::info FLW 996 "Leaf balance: $added delay buffers."
}
