# SRAM CLOCK PINS
set block [ord::get_db_block]
foreach feed $::macro_clock_feeds {
    lassign $feed macro_name pin_name gate_name
    set net [[[$block findInst $gate_name] findITerm CLK] getNet]
    [[$block findInst $macro_name] findITerm $pin_name] connect $net
    utl::info FLW 962 "$macro_name/$pin_name on [$net getName]."
}

# PORT REGISTER ARRIVALS
# The tree builder balances gated branches with delay buffers (delaybuf_*), and the SRAM pins hung on a gate's
# feed slow that net by some 20 ps more. Both can put a gate's registers past the port limit after the mean
# arrival. A gate whose port registers are over three quarters of the limit late is moved onto its delay
# buffer's input net when that brings them nearer the mean at both corners. The last quarter is kept for the
# extracted wires. The SRAMs stay on the buffer, because their 50 fF would slow the net above in turn, and
# ungated branches are left alone, because moving one moves the mean with it.
source $::env(TFE_ROOT)/flow/scripts/port_skew.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set offsets [report_port_skew tree]

# The register's clock gate and the balancing buffer that drives it, if there is one
proc gate_behind_balancing_buffer {pin} {
    set child [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[$child getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate_clock [$inst findITerm CLK]
            set feed [[$gate_clock getNet] getFirstOutput]
            if {$feed ne "NULL" && [string match delaybuf_* [[$feed getInst] getName]]} {
                return [list $gate_clock [$feed getInst]]
            }
            return {}
        }
        set child [$inst findITerm A]
        if {$child eq "NULL" || [$child getNet] eq "NULL"} {
            return {}
        }
    }
    return {}
}

proc clock_arrival_at {inst pin_name} {
    set vertex [lindex [[get_pins [$inst getName]/$pin_name] vertices] 0]
    return [lindex [::clock_arrival::at_vertex $vertex rise] 1]
}

for {set round 1} {$round <= 2} {incr round} {
    set moves {}
    dict for {clock pins} $offsets {
        set limit [expr {0.05 * [[sta::find_clock $clock] period]}]
        set ranked {}
        dict for {pin times} $pins {
            lappend ranked [list [tcl::mathfunc::max {*}[dict values $times]] $pin]
        }
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
            lassign $entry late pin
            if {$late < 0.75 * $limit} {
                break
            }
            lassign [gate_behind_balancing_buffer $pin] child buffer
            if {$child eq "" || [dict exists $moves [$child getId]]} {
                continue
            }
            set before 0
            set after 0
            set output [clock_arrival_at $buffer Y]
            set input [clock_arrival_at $buffer A]
            dict for {corner offset} [dict get $pins $pin] {
                set saving [expr {[dict get $output $corner] - [dict get $input $corner]}]
                set before [expr {max($before, abs($offset))}]
                set after [expr {max($after, abs($offset - $saving))}]
            }
            if {$after < $before} {
                dict set moves [$child getId] [list $child $buffer [sta::get_full_name $pin] $before $after]
            }
        }
    }
    if {![dict size $moves]} {
        break
    }

    dict for {id move} $moves {
        lassign $move child buffer register before after
        set feed [[$buffer findITerm A] getNet]
        set buffer_name [$buffer getName]
        $child disconnect
        $child connect $feed
        set output_net [[$buffer findITerm Y] getNet]
        if {[llength [$output_net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
        }
        utl::info FLW 991 [format "%s/%s moved above %s onto %s: %s %.1f ps from the mean, about %.1f after." \
            [[$child getInst] getName] [[$child getMTerm] getName] $buffer_name [$feed getName] $register \
            [expr {$before * 1e12}] [expr {$after * 1e12}]]
    }
    estimate_parasitics -placement
    set offsets [report_port_skew "tree, round $round"]
}

# CONSTRAINTS
# The port budgets count from the tree's mean arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)
set_propagated_clock [all_clocks]

# The flow constraints leave scan_en and test_mode free at the functional period, for the hold repair of
# shift paths. Their setup is only timed in shift, at 4 ns, so it is not repaired here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# SCAN CHAINS
# The chains were stitched by location at placement; in release 1.1 2,147 of the 2,833 shift inputs that
# took hold buffers here ran between flops behind different clock gates (runs/r16). Each chain now keeps its
# flops and takes them in the order of their clock paths, as the spine's do.
source $::env(TFE_ROOT)/flow/scripts/scan_reorder.tcl
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# INPUT PORTS
source $::env(TFE_ROOT)/flow/scripts/port_hold.tcl
port_hold_swaps $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end
}
report_tns -max
report_tns -min
report_port_skew repaired
