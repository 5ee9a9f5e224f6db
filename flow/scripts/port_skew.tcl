# PORT REGISTER ARRIVALS
# Registers on port paths must arrive within 5% of the period of the mean over all registers, at each corner.
# They are found by structure, from every input but the clock, scan_en and test_mode (held in functional
# timing), and to every output. The arrivals come from the constraints' helper.
source /opt/signoff/sdc.tcl

# {clock pin {corner offset}}: each port register's arrival less the mean of its clock, in seconds
proc port_register_offsets {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set clock_pins {}
    dict for {clock pins} $latencies {
        dict for {pin corners} $pins {
            dict set clock_pins [sta::get_full_name [$pin instance]] $pin
        }
    }

    set port_pins {}
    set held {scan_en test_mode}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            lappend held [sta::get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $held} {
            lappend inputs $port
        }
    }
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set instance [sta::get_full_name [$pin instance]]
        if {[dict exists $clock_pins $instance]} {
            dict set port_pins [dict get $clock_pins $instance] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set instance [sta::get_full_name [$pin instance]]
        if {[dict exists $clock_pins $instance]} {
            dict set port_pins [dict get $clock_pins $instance] 1
        }
    }

    set offsets {}
    dict for {clock pins} $latencies {
        set sums {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend sums $corner $time
            }
        }
        set means [dict map {corner times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
        dict for {pin corners} $pins {
            if {![dict exists $port_pins $pin]} {
                continue
            }
            dict for {corner time} $corners {
                dict set offsets $clock $pin $corner [expr {$time - [dict get $means $corner]}]
            }
        }
    }
    return $offsets
}

# One line a clock and corner: the port registers' spread about the mean, in ps, and the worst of them
proc report_port_skew {stage} {
    set offsets [port_register_offsets]
    dict for {clock pins} $offsets {
        set limit [expr {0.05 * [[sta::find_clock $clock] period]}]
        set corners [dict keys [lindex [dict values $pins] 0]]
        foreach corner $corners {
            set early 0
            set late 0
            set worst 0
            set worst_pin ""
            set over 0
            dict for {pin times} $pins {
                set offset [dict get $times $corner]
                set early [expr {min($early, $offset)}]
                set late [expr {max($late, $offset)}]
                if {abs($offset) > $limit} {
                    incr over
                }
                if {abs($offset) >= $worst} {
                    set worst [expr {abs($offset)}]
                    set worst_pin [sta::get_full_name $pin]
                }
            }
            utl::info FLW 990 [format "Port skew %s %s %s: %d port registers %+.1f to %+.1f ps about the mean, limit %.1f, %d over; worst %s." \
                $stage $clock $corner [dict size $pins] [expr {$early * 1e12}] [expr {$late * 1e12}] [expr {$limit * 1e12}] \
                $over $worst_pin]
        }
    }
    return $offsets
}
