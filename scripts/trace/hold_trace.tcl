# HOLD BUFFER TRACE
# Classes the hold buffers that one repair stage of the slice inserted: by the endpoint each serves, by the
# corner whose hold slack asked for it, and by where the launch and capture clock paths part in the tree.
# Runs in the flow's own session (make ... run RUN_SCRIPT=...), so it times with the flow's constraints,
# corners and parasitic estimates. Inputs, in the environment:
#   TFE_TRACE_DB, TFE_TRACE_SDC  the stage's database after its repair, and its constraints
#   TFE_TRACE_BEFORE             names of the hold buffers that were there before the stage, one a line
#   TFE_TRACE_OUT                the table written, one line an endpoint (tab-separated)
#   TFE_TRACE_PRE_DB             where to write the database with this stage's hold buffers removed
# The stage's buffers are removed again and the endpoints timed at each corner before repair, with
# placement parasitics. Detailed placement after the repair moved cells by a few sites, so the slack
# before repair is read within a few ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TFE_TRACE_DB) $::env(TFE_TRACE_SDC)
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

set before {}
set before_file [open $::env(TFE_TRACE_BEFORE)]
foreach name [split [read $before_file] "\n"] {
    if {$name ne ""} {
        dict set before $name 1
    }
}
close $before_file

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

# The stage's hold buffers, and for each the pins it reaches through further hold buffers
set stage_buffers {}
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst] && ![dict exists $before [$inst getName]]} {
        lappend stage_buffers $inst
    }
}
utl::info FLW 1201 "[llength $stage_buffers] hold buffers from this stage, [dict size $before] before it."
if {![llength $stage_buffers]} {
    utl::error FLW 1202 "No hold buffer from this stage: wrong database or list."
}

# endpoint pin name -> number of this stage's buffers in front of it
set served {}
proc reach {inst depth} {
    upvar served served
    if {$depth > 64} {
        utl::error FLW 1203 "Hold buffer chain deeper than 64 at [$inst getName]."
    }
    set net [[$inst findITerm Y] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lappend found {*}[reach $load [expr {$depth + 1}]]
        } else {
            lappend found "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    return $found
}
set buffer_file [open $::env(TFE_TRACE_OUT).buffers w]
foreach inst $stage_buffers {
    set ends [lsort -unique [reach $inst 0]]
    puts $buffer_file [join [list [$inst getName] [[$inst getMaster] getName] {*}$ends] "\t"]
    foreach end $ends {
        dict incr served $end
    }
    if {![llength $ends]} {
        utl::warn FLW 1204 "[$inst getName] reaches no pin."
    }
}
close $buffer_file
utl::info FLW 1205 "[dict size $served] pins behind them."

# Remove this stage's buffers and time the endpoints as the repair found them
set chains {}
foreach inst $stage_buffers {
    lappend chains [$inst getName]
}
# remove_buffers with no instance removes every buffer, so the count is checked both ways.
set count_before [llength [$block getInsts]]
remove_buffers {*}$chains
set removed [expr {$count_before - [llength [$block getInsts]]}]
if {$removed != [llength $chains]} {
    utl::error FLW 1208 "Removed $removed instances for [llength $chains] hold buffers."
}
set left 0
foreach name $chains {
    if {[$block findInst $name] ne "NULL"} {
        incr left
    }
}
if {$left} {
    utl::error FLW 1206 "$left of the stage's hold buffers could not be removed."
}
estimate_parasitics -placement
if {[info exists ::env(TFE_TRACE_PRE_DB)]} {
    write_db $::env(TFE_TRACE_PRE_DB)
}

# Clock path of a clock pin (an STA pin), root first: the cells that drive it
proc clock_path {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set path {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set path [linsert $path 0 $inst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

proc gated {path} {
    foreach inst $path {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The flop's clock pin, or "" for a port or a cell without one
proc clock_pin_of {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [$pin instance]
    foreach name {CLK clk} {
        set clock_pin [$inst find_pin $name]
        if {$clock_pin ne "NULL" && $clock_pin ne ""} {
            return $clock_pin
        }
    }
    return ""
}

# Clock arrival at a clock pin (early for launch, late for capture), ps, at one corner
proc clock_arrival {pin side corner} {
    set vertex [lindex [$pin vertices] 0]
    set value ""
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 1] eq $corner} {
            set value [expr {$time * 1e12}]
        }
    }
    return $value
}

set out [open $::env(TFE_TRACE_OUT) w]
puts $out [join {endpoint buffers master pin corner slack startpoint path_end launch_pin capture_pin split common_depth \
    launch_depth capture_depth launch_gated capture_gated common_gated launch_ps capture_ps} "\t"]
dict for {end count} $served {
    if {[string first / $end] < 0} {
        set target [get_ports $end]
        set master port
        set lib_pin $end
    } else {
        set target [get_pins $end]
        set master [get_property [get_cells [file dirname $end]] ref_name]
        set lib_pin [get_property $target lib_pin_name]
    }
    foreach corner {slow fast} {
        # A pin of a gate is no endpoint: the worst path through it is taken instead.
        set ends [find_timing_paths -to $target -path_delay min -scenes $corner -group_path_count 1]
        if {![llength $ends] && $master ne "port"} {
            set ends [find_timing_paths -through $target -path_delay min -scenes $corner -group_path_count 1]
        }
        if {![llength $ends]} {
            puts $out [join [list $end $count $master $lib_pin $corner untimed] "\t"]
            continue
        }
        set path_end [lindex $ends 0]
        set slack [get_property $path_end slack]
        set start [get_property $path_end startpoint]
        set launch [clock_pin_of $start]
        set finish [get_property $path_end endpoint]
        set capture [clock_pin_of $finish]
        set fields [list $end $count $master $lib_pin $corner [format %.1f $slack] [get_full_name $start] \
            [get_full_name $finish]]
        if {$launch ne "" && $capture ne ""} {
            set launch_path [clock_path $launch]
            set capture_path [clock_path $capture]
            set common 0
            while {$common < [llength $launch_path] && $common < [llength $capture_path]
                   && [lindex $launch_path $common] eq [lindex $capture_path $common]} {
                incr common
            }
            set split [expr {$common ? [[lindex $launch_path [expr {$common - 1}]] getName] : "-"}]
            set launch_ps [clock_arrival $launch min $corner]
            set capture_ps [clock_arrival $capture max $corner]
            lappend fields [get_full_name $launch] [get_full_name $capture] $split $common [llength $launch_path] [llength $capture_path] \
                [gated $launch_path] [gated $capture_path] [gated [lrange $launch_path 0 [expr {$common - 1}]]] \
                [expr {$launch_ps eq "" ? "-" : [format %.1f $launch_ps]}] \
                [expr {$capture_ps eq "" ? "-" : [format %.1f $capture_ps]}]
        } else {
            lappend fields [expr {$launch eq "" ? "-" : [get_full_name $launch]}] \
                [expr {$capture eq "" ? "-" : [get_full_name $capture]}]
        }
        puts $out [join $fields "\t"]
    }
}
close $out
utl::info FLW 1207 "Trace written to $::env(TFE_TRACE_OUT)."
