# SLICE CLOCK BRANCHES
# Each slice's clock pin gets a branch of its own from the trunk, the net that feeds the tree's first buffer,
# so that the slice's middle register (pin arrival plus the middle of its insertion delay) can land on the
# spine's mean. A slice's insertion delay is longer than the trunk's lead over the spine's registers, so
# buffers go between the trunk and the tree until no slice is late by more than 6 ps, and a slice then early
# by more than 12 ps gets a buffer in its own branch. Every step is measured at SS.
set block [ord::get_db_block]
lassign [slice_insertion slow] early late
set ::slice_middle [expr {($early + $late) / 2}]

proc pin_arrival {pin} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $arrival clk slow] * 1e12}]
}

# Each slice's middle register less the spine's mean, in ps at SS
proc slice_offsets {} {
    estimate_parasitics -placement
    set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set times {}
    dict for {pin corners} $registers {
        lappend times [dict get $corners slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    set offsets {}
    foreach entry $::slice_clock_pins {
        lassign $entry inst_name pin_name
        dict set offsets $inst_name [expr {[pin_arrival [get_pins $inst_name/$pin_name]] + $::slice_middle - $mean}]
    }
    return $offsets
}

# A buffer at the location given, between the net and the loads given.
proc insert_clock_buffer {name net loads location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# TRUNK
# From the clk port through the wire buffers that placement put on the long clock net, to the first net
# that feeds a buffer of the tree.
set trunk [[$block findBTerm clk] getNet]
set root ""
while {$root eq ""} {
    set loads {}
    foreach iterm [$trunk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach load $loads {
        if {[string match clkbuf_* [[$load getInst] getName]]} {
            set root [$load getInst]
        }
    }
    if {$root ne ""} {
        break
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        utl::error FLW 988 "The clock net [$trunk getName] reaches no tree buffer through single buffers."
    }
    set trunk [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set root_location [$root getLocation]

# BRANCHES
set index 0
set branch_buffers {}
foreach entry $::slice_clock_pins {
    lassign $entry inst_name pin_name
    set slice_pin [[$block findInst $inst_name] findITerm $pin_name]
    $slice_pin connect $trunk
    dict set branch_buffers $inst_name [insert_clock_buffer slice_clock_$index $trunk [list $slice_pin] $root_location]
    incr index
}

# SPINE DELAY
set offsets [slice_offsets]
for {set delay 0} {$delay < 8} {incr delay} {
    set lateness [tcl::mathfunc::max {*}[dict values $offsets]]
    if {$lateness <= 6.0} {
        break
    }
    insert_clock_buffer spine_clock_delay_$delay $trunk [list [$root findITerm A]] $root_location
    set root [$block findInst spine_clock_delay_$delay]
    set offsets [slice_offsets]
}
utl::info FLW 989 "Spine clock: $delay delay buffers between the trunk [$trunk getName] and the tree."

# SLICE DELAY
# A slice early by more than 12 ps gets a buffer in its own branch, one a step. This runs again after the
# spine's leaves are balanced, which moves the spine's mean.
proc align_slices {steps} {
    set offsets [slice_offsets]
    dict for {inst_name offset} $offsets {
        for {set step 0} {$step < $steps && [dict get $offsets $inst_name] < -12.0} {incr step} {
            set branch [dict get $::slice_branch_buffers $inst_name]
            set index [incr ::slice_delay_count]
            set extra [insert_clock_buffer ${inst_name}_clock_delay_$index $::slice_trunk [list [$branch findITerm A]] \
                $::slice_root_location]
            dict set ::slice_branch_buffers $inst_name $extra
            set offsets [slice_offsets]
        }
    }
    dict for {inst_name offset} $offsets {
        utl::info FLW 989 [format "%s: middle register %+.1f ps from the spine's mean at SS." $inst_name $offset]
    }
}

set ::slice_branch_buffers $branch_buffers
set ::slice_trunk $trunk
set ::slice_root_location $root_location
set ::slice_delay_count 0
align_slices 6
