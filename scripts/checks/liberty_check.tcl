# INPUTS
# liberty_check.py names one corner, mode and side in the environment; the view side reads a wrapper that
# holds the timing view as its only instance.
proc give_up {message} {
    puts "CHECK ERROR $message"
    exit 1
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {LVT RVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${threshold}_$::env(CHECK_KIT_CORNER)_nldm_2[12]*.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
# A view comes as a pair: the late view serves both analyses unless the early view is read with -min.
foreach {side library} $::env(CHECK_VIEWS) {
    if {[catch {read_liberty -$side $library} message]} {
        give_up "view $library unreadable: $message"
    }
}

# NETLISTS
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
if {[catch {link_design $::env(CHECK_TOP)} message] || [llength [get_ports -quiet *]] == 0} {
    give_up "link of $::env(CHECK_TOP) failed"
}

# CONSTRAINTS
# The constraints are read as written, except that every port delay becomes 0 against the ideal edge of its
# own clock, and derates and clock uncertainty are left out: those belong to the chip.
set port_clocks {}
proc zero_port_delay {command arguments} {
    global port_clocks
    set kept {}
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock {
                incr index
                set clock [lindex $arguments $index]
                lappend kept -clock $clock
            }
            -reference_pin {
                incr index
            }
            default {
                if {[string match -* $word]} {
                    lappend kept $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    set ports [lindex $values end]
    foreach port $ports {
        dict set port_clocks [get_full_name $port] [get_full_name [get_clocks $clock]]
    }
    $command {*}$kept 0.0 $ports
}
rename set_input_delay kept_set_input_delay
rename set_output_delay kept_set_output_delay
rename set_timing_derate kept_set_timing_derate
rename set_clock_uncertainty kept_set_clock_uncertainty
proc set_input_delay {args} {
    zero_port_delay kept_set_input_delay $args
}
proc set_output_delay {args} {
    zero_port_delay kept_set_output_delay $args
}
proc set_timing_derate {args} {}
proc set_clock_uncertainty {args} {}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    give_up "SDC $::env(CHECK_SDC) failed: $message"
}
foreach command {set_input_delay set_output_delay set_timing_derate set_clock_uncertainty} {
    rename $command {}
    rename kept_$command $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0.0 [all_clocks]
puts "CHECK note port delays 0, no derates, no clock uncertainty, source latency 0"

# SHIFT
# scan_en is held at the scan flops' SE pins instead of the port (shift_case.tcl).
source [file join [file dirname [info script]] .. handoff shift_case.tcl]
if {$::env(TFE_SDC_MODE) eq "shift"} {
    puts "CHECK note shift: scan_en free, held at the SE pins of [hold_scan_flops_in_shift] scan flops"
}

# PARASITICS
# OpenSTA keeps a net's reduced parasitics from the first timing update, so the SPEF is read after the
# constraints have set the port loads.
foreach spef $::env(CHECK_SPEF) {
    if {[catch {read_spef $spef} message]} {
        give_up "SPEF $spef unreadable: $message"
    }
}
foreach {pattern block_spef} $::env(CHECK_BLOCKS) {
    set instances [get_cells -quiet $pattern]
    if {[llength $instances] == 0} {
        give_up "no instance matches $pattern"
    }
    foreach instance $instances {
        if {[catch {read_spef -path [get_full_name $instance] $block_spef} message]} {
            give_up "SPEF $block_spef unreadable: $message"
        }
    }
}

# PORTS
foreach port [get_ports *] {
    puts "CHECK port [get_full_name $port] [get_property $port direction]"
}

# FIGURES
# With a port delay of 0, an input's setup time is the period less its setup slack and its hold time is its
# hold slack negated; an output's clock-to-output is the period less its setup slack (max) and its hold
# slack (min). A slack beyond 1e9 ps means that no path is timed.
set_cmd_units -time ps -capacitance fF
set figures [open $::env(CHECK_FIGURES) w]
dict for {name clock} $port_clocks {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        if {$direction eq "input"} {
            set readings [list setup [expr {$period - $late}] $late hold [expr {-$early}] $early]
        } else {
            set readings [list max [expr {$period - $late}] $late min $early $early]
        }
        foreach {figure value slack} $readings {
            if {abs($slack) > 1e9} {
                puts $figures "$name $clock $figure $edge none"
            } else {
                puts $figures [format "%s %s %s %s %.4f" $name $clock $figure $edge $value]
            }
        }
    }
}
close $figures
puts "CHECK end [dict size $port_clocks] ports"
