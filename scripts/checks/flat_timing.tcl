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
