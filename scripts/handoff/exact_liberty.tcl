# LIBRARIES
# One corner a session: with several loaded, write_timing_model gives every view the slow clock-to-output.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $::env(HANDOFF_CORNER)]
foreach threshold {LVT RVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${threshold}_${corner_tag}_nldm_2[12]*.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# NETLIST
set top $::env(HANDOFF_TOP)
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
link_design $top

# CONSTRAINTS
# The cluster's constraints apply their derates whatever TFE_SDC_NO_DERATE says, so the command is set
# aside while the file is read. The chip applies its own derates to the view's arcs. The input driver and
# the output load stay: they are the boundary at which the view is made exact.
set ::env(TFE_SDC_MODE) $::env(HANDOFF_MODE)
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
proc read_constraints {masked} {
    foreach command $masked {
        rename $command kept_$command
        proc $command {args} {}
    }
    read_sdc $::env(HANDOFF_SOURCE_SDC)
    foreach command $masked {
        rename $command {}
        rename kept_$command $command
    }
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0.0 [all_clocks]
}
read_constraints {set_timing_derate}

# SHIFT
# scan_en is held at the scan flops' SE pins instead of the port (shift_case.tcl).
source [file join [file dirname [info script]] .. handoff shift_case.tcl]
if {$::env(HANDOFF_MODE) eq "shift"} {
    puts "VIEW shift: scan_en held at the SE pins of [hold_scan_flops_in_shift] scan flops"
}

# PARASITICS
# Read after the constraints, because OpenSTA reduces a net's parasitics with the port load in force at
# the first timing update. Each slice instance gets the slice's SPEF under its own path.
read_spef $::env(HANDOFF_SPEF)
foreach {pattern block_spef} $::env(HANDOFF_BLOCKS) {
    set instances [get_cells -quiet $pattern]
    if {[llength $instances] == 0} {
        error "no instance matches $pattern"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $block_spef
    }
}

# FLAT TIMING
# Clock-to-output at every output port and the capacitance of every input port's net, early and late
set_cmd_units -time ps -capacitance fF
puts "VIEW worst setup slack [format %.2f [worst_slack -max]] ps"
set flat_arrival {}
foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
        foreach edge {rise fall} {
            dict set flat_arrival [get_full_name $port] $side $edge [get_property $pin arrival_${side}_$edge]
        }
    }
}
set input_capacitance {}
foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] != 1} {
        error "no net of the same name on input [get_full_name $port]"
    }
    foreach side {max min} {
        dict set input_capacitance [get_full_name $port] $side \
            [expr {[$net capacitance [sta::cmd_scene] $side] * 1e15}]
    }
}

# DRAFT VIEW
# write_timing_model takes setup, hold and the clock tree from this session, so the arcs still hold the input
# driver's delay into the port nets. Each clock-to-output table is the arrival here, at the constraints'
# 10 fF, plus the output driver's delay at the table's load less its delay at almost no load, so the chip's
# load would count twice.
set out $::env(HANDOFF_OUT)
set min_out $::env(HANDOFF_MIN_OUT)
set draft $out.draft
write_timing_model -library_name draft -cell_name ${top}_draft $draft
set channel [open $draft]
set draft_text [read $channel]
close $channel

# Rewrite of a view, line by line: library and cell names, the capacitance of each input pin at one side
# and, with shift set, an offset on every table of an arc from offset_of.
proc rewrite {text library cell side shift} {
    set lines {}
    set pin ""
    set related ""
    set type ""
    set table ""
    foreach line [split $text "\n"] {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^(\s*)cell \(} $line -> indent]} {
            set line "${indent}cell (\"$cell\") \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^(\s*)capacitance : } $line -> indent]
                  && [dict exists $::input_capacitance $pin]} {
            set line [format "%scapacitance : %.4f;" $indent [dict get $::input_capacitance $pin $side]]
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((?:scalar|template_\d+)\)} $line -> table]} {
        } elseif {$shift && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]} {
            set offset [offset_of $side $pin $related $type $table]
            if {![string is double -strict $offset] || abs($offset) > 1e5} {
                error "$pin: no finite offset for its $type arc ($offset)"
            }
            set shifted {}
            foreach value [split $values ,] {
                lappend shifted [format %.5f [expr {[string trim $value] + $offset}]]
            }
            set line "${indent}values(\"[join $shifted ,]\");"
        }
        lappend lines $line
    }
    return [join $lines "\n"]
}

# WRAPPER
# The draft cell is placed alone in a module with the block's ports, and the same constraints drive and
# load it as the chip will. The delays that they add at its pins are measured there.
regexp {cell \(\s*"?(\w+)"?\s*\)} $draft_text -> draft_cell
set types {}
foreach {match name first last} [regexp -all -inline \
        {type \(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $draft_text] {
    dict set types $name [list $first $last]
}
set declarations {}
set names {}
foreach {match name type direction} [regexp -all -inline \
        {bus\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type : "?(\w+)"?;\s*direction : (\w+);} $draft_text] {
    lassign [dict get $types $type] first last
    lappend declarations " $direction \[$first:$last\] $name;"
    lappend names $name
}
foreach {match name direction} [regexp -all -inline {pin\(\s*"?(\w+)"?\s*\)\s*\{\s*direction : (\w+);} $draft_text] {
    lappend declarations " $direction $name;"
    lappend names $name
}
set connections {}
foreach name $names {
    lappend connections ".$name\($name\)"
}
set wrapper $out.wrapper.v
set channel [open $wrapper w]
puts $channel "module ${top}_wrapper ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel " $draft_cell u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# The early side of the wrapper reads a copy of the draft with the input capacitances of the early analysis.
set draft_min $out.draft_min
set channel [open $draft_min w]
puts $channel [rewrite $draft_text draft_min $draft_cell min 0]
close $channel
read_liberty -min $draft_min
read_verilog $wrapper
link_design ${top}_wrapper

# The input-delay guard of the sign-off SDC helper keeps the ports that had a reference pin by their pin
# handles, which belong to the netlist just unlinked; a new port can reuse one, and was refused in shift.
if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
}
read_constraints {set_timing_derate set_input_delay set_output_delay}
if {$::env(HANDOFF_MODE) eq "shift"} {
    hold_scan_flops_in_shift
}

# A clock pin's arrival is counted from its own edge.
set clock_edges {}
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    foreach source [get_property $clock sources] {
        dict set clock_edges [get_full_name $source] [list rise [expr {$rise * 1e12}] fall [expr {$fall * 1e12}]]
    }
}
# Every other input gets a delay of 0, so that its pin shows the driver's delay alone.
foreach port [all_inputs] {
    if {![dict exists $clock_edges [get_full_name $port]]} {
        set_input_delay 0.0 -clock [lindex [all_clocks] 0] $port
    }
}
puts "VIEW wrapper worst setup slack [format %.2f [worst_slack -max]] ps"
set wrapper_arrival {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [expr {[dict exists $flat_arrival $name] ? [sta::get_port_pin $port] : [get_pins u_view/$name]}]
    set edges [expr {[dict exists $clock_edges $name] ? [dict get $clock_edges $name] : {rise 0.0 fall 0.0}}]
    foreach side {max min} {
        foreach edge {rise fall} {
            set arrival [expr {[get_property $pin arrival_${side}_$edge] - [dict get $edges $edge]}]
            dict set wrapper_arrival $name $side $edge $arrival
        }
    }
}

# FINAL VIEWS
# Each arc is set so that the wrapper gives the flat figure: setup and hold lose the input driver's delays
# that the wrapper adds at the data and clock pins, and each clock-to-output table is shifted to the flat
# arrival at the constraints' load. write_timing_model keeps one clock-to-output table, from the late
# analysis, so the early figures go into a view of their own that the chip reads with read_liberty -min.
proc offset_of {side pin related type table} {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set added $::wrapper_arrival
    switch -- $type {
        setup_rising {
            return [expr {[dict get $added $related min rise] - [dict get $added $pin max $edge]}]
        }
        hold_rising {
            return [expr {[dict get $added $pin min $edge] - [dict get $added $related max rise]}]
        }
        rising_edge {
            if {$table in {rise_transition fall_transition}} {
                return 0.0
            }
            return [expr {[dict get $::flat_arrival $pin $side $edge] - [dict get $added $pin $side $edge]}]
        }
        min_clock_tree_path {
            return [expr {-[dict get $added $pin min $edge]}]
        }
        max_clock_tree_path {
            return [expr {-[dict get $added $pin max $edge]}]
        }
    }
    error "$pin: no rule for a $type arc"
}
foreach {file side} [list $out max $min_out min] {
    set channel [open $file w]
    puts $channel [rewrite $draft_text [file rootname [file tail $file]] $top $side 1]
    close $channel
    puts "VIEW written $file"
}
file delete $draft $draft_min $wrapper
