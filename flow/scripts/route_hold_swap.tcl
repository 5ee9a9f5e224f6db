# HOLD SWAP ON THE ROUTED DATABASE (sta session)
# Hold is repaired to its margin on global-route wires, and an endpoint can lose a few ps of it once routed
# (1.4 and 10.8 ps at FF in runs/r17). The cells that drive such a path, the launching register first, go to
# the next slower threshold one at a time. A swap stays only if it raises the endpoint's hold slack and the
# worst setup through the cell keeps the round's setup margin. This runs in sta, on the netlist and SPEF
# of the routed-ECO session with its setup swaps applied: in the flow's session the global router drops the
# wires of every swapped cell's nets, and the slacks read after a swap there are not the routed ones.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach threshold {LVT RVT SLVT} {
        foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${threshold}_${tag}_nldm_2[12]*.lib*]] {
            read_liberty -corner $corner $library
        }
    }
    foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
read_verilog $::env(HOLD_SWAP_NETLIST)
link_design $::env(HOLD_SWAP_TOP)

# SETUP SWAPS OF THE ROUND
set swaps [open $::env(HOLD_SWAP_LIST)]
set setup_swaps 0
foreach line [split [read $swaps] "\n"] {
    if {[llength $line] == 2} {
        replace_cell [get_cells [lindex $line 0]] [lindex [get_lib_cells */[lindex $line 1]] 0]
        incr setup_swaps
    }
}
close $swaps

# CONSTRAINTS AND PARASITICS
# The flow's mode: scan_en and test_mode free, so that shift paths are held too.
set ::env(TFE_SDC_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)
set_propagated_clock [all_clocks]

# As in the flow's sessions after the tree, scan_en and test_mode are timed for setup in shift only.
set_false_path -setup -from [get_ports {scan_en test_mode}]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SWAP_SPEF)
}
set_cmd_units -time ps
puts [format "HOLD_SWAP %d setup swaps applied; worst setup %.2f ps, worst hold %.2f ps" $setup_swaps \
    [worst_slack -max] [worst_slack -min]]

# SWAPS
proc slower_threshold {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
        return $slower
    }
    return ""
}
proc faster_threshold {master} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
        return $faster
    }
    return ""
}

proc worst_of {pins side} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# The registers that a clock buffer's output reaches, through further buffers; none if it reaches anything else.
proc clocked_below {driver} {
    set registers {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set inst [$load instance]
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {[get_property $load lib_pin_name] eq "CLK" && [string match SDFH* [get_property $inst ref_name]]} {
            lappend registers $inst
        } elseif {[llength $output] == 1
                  && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]] == 0} {
            # A dummy load of the tree (clkload*) drives nothing.
            continue
        } elseif {[string match BUF* [get_property $inst ref_name]]} {
            set below [clocked_below $output]
            if {![llength $below]} {
                return {}
            }
            lappend registers {*}$below
        } else {
            return {}
        }
    }
    return $registers
}

# Where the drivers can go no slower, the clock buffer that drives the capturing register goes to the next
# faster threshold, as the cluster's flat ECO does. It stays only if the endpoint's hold rises, hold from
# every register below it keeps the margin (or what it had), and setup into them keeps the setup margin
# (or what it had).
proc speed_capture_leaf {endpoint hold_margin setup_margin} {
    set clock_pin [get_pins -quiet [get_full_name [$endpoint instance]]/CLK]
    if {[llength $clock_pin] != 1} {
        return ""
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} {
        return ""
    }
    set leaf [$driver instance]
    set master [get_property $leaf ref_name]
    set faster [faster_threshold $master]
    if {![string match BUF* $master] || $faster eq "" || [llength [get_lib_cells -quiet */$faster]] == 0} {
        return ""
    }
    set registers [clocked_below $driver]
    if {![llength $registers]} {
        return ""
    }
    set outputs [get_pins -of_objects $registers -filter "direction == output"]
    set inputs [get_pins -of_objects $registers -filter "direction == input && lib_pin_name != CLK"]
    set slack [get_property $endpoint slack_min]
    set hold_before [worst_of $outputs min]
    set setup_before [worst_of $inputs max]
    replace_cell $leaf [lindex [get_lib_cells */$faster] 0]
    set hold_after [worst_of $outputs min]
    set setup_after [worst_of $inputs max]
    if {[get_property $endpoint slack_min] <= $slack || $hold_after < min($hold_margin, $hold_before)
        || $setup_after < min($setup_margin, $setup_before)} {
        replace_cell $leaf [lindex [get_lib_cells */$master] 0]
        return ""
    }
    puts [format "HOLD_SWAP %s %s to %s (clock buffer of %d registers): hold at %s %.2f to %.2f ps, hold from the leaf %.2f ps, setup into it %.2f ps" \
        [get_full_name $leaf] $master $faster [llength $registers] [get_full_name $endpoint] $slack \
        [get_property $endpoint slack_min] $hold_after $setup_after]
    return [list [get_full_name $leaf] $faster]
}

set hold_margin $::env(HOLD_SWAP_HOLD_MARGIN)
set setup_margin $::env(HOLD_SWAP_SETUP_MARGIN)
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        break
    }
    set worst [get_property [lindex $ends 0] slack]
    set targets {}
    foreach path_end $ends {
        set drivers {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
                lappend drivers [get_full_name [$pin instance]]
            }
        }
        lappend targets [get_full_name [get_property $path_end endpoint]] $drivers
    }
    set round_swaps 0
    foreach {endpoint_name drivers} $targets {
        set endpoint [get_pins $endpoint_name]
        foreach name $drivers {
            set slack [get_property $endpoint slack_min]
            if {$slack >= $hold_margin} {
                break
            }
            set inst [get_cells $name]
            set master [get_property $inst ref_name]
            set slower [slower_threshold $master]
            if {$slower eq "" || [llength [get_lib_cells -quiet */$slower]] == 0} {
                continue
            }
            replace_cell $inst [lindex [get_lib_cells */$slower] 0]
            set setup [tcl::mathfunc::min {*}[get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]]
            if {[get_property $endpoint slack_min] <= $slack || $setup < $setup_margin} {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
            } else {
                dict set swapped $name $slower
                incr round_swaps
                puts [format "HOLD_SWAP %s %s to %s: hold at %s %.2f to %.2f ps, setup through it %.2f ps" $name \
                    $master $slower $endpoint_name $slack [get_property $endpoint slack_min] $setup]
            }
        }
        if {[get_property $endpoint slack_min] < $hold_margin} {
            set leaf_swap [speed_capture_leaf $endpoint $hold_margin $setup_margin]
            if {[llength $leaf_swap]} {
                dict set swapped {*}$leaf_swap
                incr round_swaps
            }
        }
    }
    puts [format "HOLD_SWAP round %d: %d endpoints under %.1f ps (worst %.2f ps), %d cells swapped" \
        $round [llength $ends] $hold_margin $worst $round_swaps]
    if {$round_swaps == 0} {
        break
    }
}
# worst_slack is not kept up to date across replace_cell here (it read -953 ps where every path met), so
# the worst paths are searched afresh.
proc worst_path_slack {side} {
    return [get_property [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0] slack]
}
puts [format "HOLD_SWAP %d cells swapped; worst setup %.2f ps, worst hold %.2f ps" [dict size $swapped] \
    [worst_path_slack max] [worst_path_slack min]]

# The hold swaps follow the setup swaps in the round's list, so a cell in both ends as the later one says.
# The database escapes the brackets of a flattened name.
set swaps [open $::env(HOLD_SWAP_LIST) a]
dict for {name master} $swapped {
    puts $swaps "[string map {\[ \\\[ \] \\\]} $name] $master"
}
close $swaps
