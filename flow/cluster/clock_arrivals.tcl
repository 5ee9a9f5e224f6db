# CLOCK ARRIVALS
# The spine's registers against the slices' registers. A slice's register arrival is its clk pin's arrival
# plus the insertion delay that its view gives (the clock tree path arcs, earliest to latest register).
proc slice_insertion {corner} {
    set library [open $::env(TFE_SLICE_VIEWS)/tfe_slice_$corner.lib]
    set text [read $library]
    close $library
    set found {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 985 "tfe_slice_$corner.lib has no $side clock tree path."
        }
        lappend found $value
    }
    return $found
}

proc report_clock_arrivals {} {
    set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $registers {
            lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "ARRIVAL %s spine registers: %d, %.1f to %.1f ps, mean %.1f ps" $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
        lassign [slice_insertion $corner] early late
        foreach slice [get_cells -filter "ref_name == tfe_slice" *] {
            set pin [get_pins [get_full_name $slice]/clk]
            set at_pin [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner] * 1e12}]
            puts [format "ARRIVAL %s %s/clk: %.1f ps, registers %.1f to %.1f ps (middle %+.1f ps from the spine mean)" \
                $corner [get_full_name $slice] $at_pin [expr {$at_pin + $early}] [expr {$at_pin + $late}] \
                [expr {$at_pin + ($early + $late) / 2 - $mean}]]
        }
    }
}
