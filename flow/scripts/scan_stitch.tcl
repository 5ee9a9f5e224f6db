# SCAN CHAIN STITCHING
# Each clock's flops are cut from the global placement into bands of equal count, south to north. A chain
# runs west through the upper half of its band and back east through the lower half, so both of its ends
# lie at the spine edge. TFE_SCAN_DOMAINS lists clock, first port and chain count for each clock.
set block [ord::get_db_block]
set chain_limit $::env(TFE_SCAN_CHAIN_LIMIT)
set excluded [expr {[info exists ::env(TFE_SCAN_EXCLUDE)] ? $::env(TFE_SCAN_EXCLUDE) : {}}]

# The flops whose data input the flop's output reaches through at most three gates (the inverter after QN and
# the synchronous reset); the second stage of a synchronizer is among them.
proc driven_flops {flop} {
    set found {}
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth <= 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
        if {[llength $found]} {
            break
        }
    }
    return $found
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    set clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    lassign [$inst getLocation] x y
    dict lappend domains [get_name [lindex $clock 0]] [list $inst $x $y]
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$port_buffer eq "NULL"} {
    utl::error FLW 915 "No BUFx2_ASAP7_75t_L for the scan_out port buffers."
}

set record [open $::env(TFE_SCAN_RECORD) w]
puts $record "# chain port length inversions clock flops (scan_in to scan_out)"
set total 0
set chain_plan [expr {[info exists ::env(TFE_SCAN_DOMAINS)] ? $::env(TFE_SCAN_DOMAINS) : "clk 0 $::env(TFE_SCAN_CHAINS)"}]
foreach {clock_name first_port chain_count} $chain_plan {
    if {![dict exists $domains $clock_name]} {
        utl::error FLW 912 "No scan flop on clock $clock_name."
    }
    set flops [dict get $domains $clock_name]
    set flop_count [llength $flops]
    if {$flop_count > $chain_count * $chain_limit} {
        utl::error FLW 910 "$flop_count scan flops on $clock_name do not fit $chain_count chains of $chain_limit."
    }
    set by_height [lsort -integer -index 2 $flops]
    set orders {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $flop_count / $chain_count}]
        set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
        set band [lrange $by_height $first $last]
        set middle [expr {[llength $band] / 2}]
        set order {}
        foreach entry [lsort -integer -decreasing -index 1 [lrange $band $middle end]] {
            lappend order [lindex $entry 0]
        }
        foreach entry [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]] {
            lappend order [lindex $entry 0]
        }
        lappend orders $order
    }

    # A synchronizer's first stage shifts straight into its second, wherever that chain runs, so that no
    # chain ends on a first stage and its output still feeds one flop only.
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        foreach flop [lindex $orders $chain] {
            if {![string match *first_stage* [$flop getName]]} {
                continue
            }
            set second [lindex [driven_flops $flop] 0]
            set target -1
            for {set other 0} {$other < $chain_count} {incr other} {
                if {[lsearch -exact [lindex $orders $other] $second] >= 0} {
                    set target $other
                }
            }
            if {$second eq "" || $target < 0} {
                utl::error FLW 913 "[$flop getName] has no second stage on a chain of $clock_name."
            }
            lset orders $chain [lsearch -all -inline -not -exact [lindex $orders $chain] $flop]
            set order [lindex $orders $target]
            lset orders $target [linsert $order [lsearch -exact $order $second] $flop]
        }
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set order [lindex $orders $chain]
        if {[llength $order] > $chain_limit} {
            utl::error FLW 914 "Chain $chain of $clock_name holds [llength $order] flops."
        }
        set port [expr {$first_port + $chain}]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set shift_net [$scan_in getNet]
        if {$shift_net eq "NULL"} {
            set shift_net [odb::dbNet_create $block "scan_in\[$port\]"]
            $scan_in connect $shift_net
        }
        set names {}
        foreach flop $order {
            set shift_input [$flop findITerm SI]
            $shift_input disconnect
            $shift_input connect $shift_net
            set shift_net [[$flop findITerm QN] getNet]
            lappend names [$flop getName]
        }

        # The port was tied low in the RTL; its tie cell goes with the old net.
        set tied_net [$scan_out getNet]
        $scan_out disconnect
        if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
            set loads 0
            foreach pin [$tied_net getITerms] {
                if {[$pin isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach pin [$tied_net getITerms] {
                    odb::dbInst_destroy [$pin getInst]
                }
                odb::dbNet_destroy $tied_net
            }
        }

        # Port buffer
        # An output that switches needs a buffer between its logic and the port, and the stock port
        # buffering ran while the port was still tied. The buffer starts at the port and is legalized later.
        set port_net [odb::dbNet_create $block "scan_out_$port"]
        $scan_out connect $port_net
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $shift_net
        [$buffer findITerm Y] connect $port_net
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        set pin_box [$scan_out getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
        set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        set length [llength $names]
        puts $record "$chain $port $length [expr {$length % 2}] $clock_name [join $names { }]"
        incr total $length
    }
}
close $record
utl::info FLW 911 "Scan: $total flops stitched, record in $::env(TFE_SCAN_RECORD)."
