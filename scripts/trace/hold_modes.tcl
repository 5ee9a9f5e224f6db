# HOLD SLACK BY MODE
# Times the endpoints of a hold trace (hold_trace.tcl) on the database without the stage's hold buffers, in
# one sign-off mode and one corner a session: TFE_CORNER, TFE_SDC_MODE, TFE_TRACE_PRE_DB, TFE_TRACE_OUT
# (the trace's table, read) and TFE_TRACE_MODE_OUT (written: endpoint and hold slack in ps, or untimed).
# The tree is built in these databases, so the clocks are propagated before the constraints are read.
source $::env(TFE_ROOT)/flow/scripts/read_corner.tcl
read_db $::env(TFE_TRACE_PRE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built $::env(TFE_TRACE_TREE)
read_sdc $::env(TFE_ROOT)/constraints/slice.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
# In shift the constant sits on the scan flops' SE pins, so that the clock gates pass the clock.
if {$::env(TFE_SDC_MODE) eq "shift"} {
    source $::env(TFE_ROOT)/scripts/handoff/shift_case.tcl
    puts "scan flops held in shift: [hold_scan_flops_in_shift]"
}
estimate_parasitics -placement

set table [open $::env(TFE_TRACE_OUT)]
gets $table
set ends {}
while {[gets $table line] >= 0} {
    dict set ends [lindex [split $line "\t"] 0] 1
}
close $table

set out [open $::env(TFE_TRACE_MODE_OUT) w]
foreach end [dict keys $ends] {
    set target [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    set paths [find_timing_paths -to $target -path_delay min -group_path_count 1]
    if {![llength $paths] && [string first / $end] >= 0} {
        set paths [find_timing_paths -through $target -path_delay min -group_path_count 1]
    }
    if {![llength $paths]} {
        puts $out "$end\tuntimed"
    } else {
        puts $out "$end\t[format %.1f [get_property [lindex $paths 0] slack]]"
    }
}
close $out
puts "written $::env(TFE_TRACE_MODE_OUT)"
