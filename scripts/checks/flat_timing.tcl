# INPUTS
# sta takes no script arguments, so flat_timing.py passes one mode and corner in the environment,
# where the SDC also finds its mode.
set report_dir $::env(FLAT_REPORTS)

proc give_up {message} {
    puts "FLAT ERROR $message"
    exit 1
}

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) {
    if {![file exists $library]} {
        give_up "missing library $library"
    }
    read_liberty $library
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
    if {![file exists $netlist]} {
        give_up "missing netlist $netlist"
    }
    read_verilog $netlist
}
if {[catch {link_design $::env(FLAT_TOP)} message]} {
    give_up "link of $::env(FLAT_TOP) failed: $message"
}

# PARASITICS
# The top's SPEF stops at each block's pins, and every block instance gets its own level's SPEF under its path.
# Each file is read with the hierarchy divider that it declares.
proc read_parasitics {spef args} {
    if {![file exists $spef]} {
        give_up "missing SPEF $spef"
    }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::set_path_divider $divider
    if {[catch {read_spef {*}$args $spef} message]} {
        give_up "SPEF $spef unreadable: $message"
    }
    sta::set_path_divider /
}

read_parasitics $::env(FLAT_SPEF)
foreach {pattern block_spef} $::env(FLAT_BLOCKS) {
    set instances [get_cells -quiet $pattern]
    if {[llength $instances] == 0} {
        give_up "no instance matches $pattern"
    }
    foreach instance $instances {
        read_parasitics $block_spef -path [get_full_name $instance]
    }
}
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set annotation [read [open $report_dir/annotation.rpt]]
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    give_up "unreadable parasitic annotation report"
}

# A driver without a load (an unused input port, say) has no wire to extract, so it does not count.
# Loads are counted on the timing graph, because a net object ends at the hierarchy boundary.
proc wire_loads {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [[sta::top_instance] find_pin $name]
    }
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

set counts {unannotated 0 partially 0 unloaded 0}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {[wire_loads $name] == 0} {
        dict incr counts unloaded
    } else {
        dict incr counts $section
    }
}
puts "FLAT annotation [dict get $counts unannotated] [dict get $counts partially] [dict get $counts unloaded]"

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    if {![file exists $sdc]} {
        give_up "missing SDC $sdc"
    }
    if {[catch {read_sdc $sdc} message]} {
        give_up "SDC $sdc failed: $message"
    }
}
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# SHIFT CASE
# The constraints hold scan_en at its port in shift, and OpenSTA then drops every clock gate's rising arc.
# The port is set free only after the last SDC is in, and the scan flops' SE pins are held instead.
if {$::env(SIGNOFF_MODE) eq "shift"} {
    source [file join [file dirname [info script]] .. handoff shift_case.tcl]
    puts "FLAT shift scan enables held [hold_scan_flops_in_shift]"
}

# BIST CASE
# The constraints hold each bist_run register at 1 in bist, which makes the BIST clock gates' enables a
# constant 1, and OpenSTA drops their rising arcs as it does in shift: 252 BIST flops had no clock. The
# registers are set free after the last SDC, so the gates pass the clock and each collar's mux is timed on
# both of its sides, a superset of the mode's paths.
if {$::env(SIGNOFF_MODE) eq "bist"} {
    set released 0
    foreach register [all_registers -cells] {
        if {[regexp {(^|[./])bist_run($|[^A-Za-z0-9_\[])} [get_full_name $register]]} {
            unset_case_analysis [get_pins -of_objects $register -filter "direction == output"]
            incr released
        }
    }
    puts "FLAT bist run registers set free $released"
}

# SLACK
# A worst slack beyond a second means no path was timed, which counts as a failure, not a pass.
foreach {check side} {setup max hold min} {
    if {$check eq "setup" && !$::env(FLAT_SETUP)} {
        continue
    }
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {abs($worst) > 1e9} {
        puts "FLAT $check none"
        continue
    }
    puts [format "FLAT %s %.4f %.4f" $check $worst $total]
    report_checks -path_delay $side -group_path_count 10 -digits 4 -format full_clock_expanded \
        > $report_dir/$check.rpt
}

# REGISTER COVERAGE
# A register is clocked when a clock arrives at its clock pin with the edge that the register uses. The pin's
# clocks property is no test: it comes from the clock network, which keeps a gate's dropped rising arc, so a
# flop whose gate passes only the falling edge still shows its clock there.
proc active_clock_arrives {pin} {
    set vertex [lindex [$pin vertices] 0]
    set active {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            lappend active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish

    foreach transition [lsort -unique $active] {
        set paths [$vertex path_iterator $transition min]
        while {[$paths has_next]} {
            if {[string match "* (clock *" [[$paths next] tag]]} {
                $paths finish
                return 1
            }
        }
        $paths finish
    }
    return 0
}

# A register is timed when one of its data inputs has a finite hold slack and, where setup is judged, one has
# a finite setup slack; an untimed pin reads INF. The two need not be the same pin: a chain's first flop on a
# clock crossing has its setup on D, under set_max_delay, and its hold on SI from scan_in. SE is left out,
# since case analysis holds it in every sign-off mode, and so are the asynchronous set and reset.
set asynchronous {}
foreach pin [all_registers -async_pins] {
    dict set asynchronous [get_full_name $pin] 1
}

set sides [expr {$::env(FLAT_SETUP) ? {min max} : {min}}]
set pin_counts {}
set timed_pin_counts {}
set timed_sides {}
set varying {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SE" || [dict exists $asynchronous [get_full_name $pin]]} {
        continue
    }
    set register [get_full_name [$pin instance]]
    dict incr pin_counts $register
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        dict set varying $register 1
    }
    set finite 0
    foreach side $sides {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e9} {
            dict set timed_sides $register $side 1
            incr finite
        }
    }
    if {$finite == [llength $sides]} {
        dict incr timed_pin_counts $register
    }
}

# The slack queries above have run the search that the clock test reads.
set clocked {}
foreach pin [all_registers -clock_pins] {
    if {[active_clock_arrives $pin]} {
        dict set clocked [get_full_name [$pin instance]] 1
    }
}

# SRAM macros apart
set registers {flops {} macros {}}
foreach register [all_registers -cells] {
    set kind [expr {[string match fake* [get_property $register ref_name]] ? "macros" : "flops"}]
    dict lappend registers $kind [get_full_name $register]
}

# A register whose every data input is a constant, such as a reset synchronizer's first stage on a tie
# cell, has nothing to time and is listed on its own.
dict for {kind names} $registers {
    set timed_count 0
    set pins 0
    set timed_pins 0
    set untimed {}
    set constant {}
    set unclocked {}
    foreach name $names {
        if {[dict exists $pin_counts $name]} {
            incr pins [dict get $pin_counts $name]
        }
        if {[dict exists $timed_pin_counts $name]} {
            incr timed_pins [dict get $timed_pin_counts $name]
        }
        if {[dict exists $timed_sides $name] && [dict size [dict get $timed_sides $name]] == [llength $sides]} {
            incr timed_count
        } elseif {[dict exists $pin_counts $name] && ![dict exists $varying $name]} {
            lappend constant $name
        } elseif {[dict exists $clocked $name]} {
            lappend untimed $name
        }
        if {![dict exists $clocked $name]} {
            lappend unclocked $name
        }
    }
    puts "FLAT timed $kind $timed_count of [llength $names] pins $timed_pins of $pins"
    foreach {label members} [list "untimed clocked" $untimed "constant data" $constant unclocked $unclocked] {
        puts [string trimright "FLAT $label $kind [llength $members] [join [lrange [lsort $members] 0 19]]"]
    }
}
