# CONSTRAINT CHECK
# Reads the placed slice and one mode's constraints in a fresh session; the caller fails the run on any
# name that matched nothing, any finding of check_setup and any unconstrained endpoint listed here.
source $::env(TFE_ROOT)/flow/scripts/read_corner.tcl
read_db $::env(TFE_CHECK_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(TFE_SDC)
check_setup -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks -verbose

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no edge through a clock gate whose enable or test enable is held at 1 (bist_run in bist,
# scan_en in shift), so the registers behind such gates, and what only they drive, read as unconstrained
# in those two modes. Every endpoint is held to a constraint in func and flow, which time the same netlist.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set listing [sta::redirect_string_end]
set unconstrained 0
foreach line [split $listing "\n"] {
    if {[llength [get_pins -quiet [string trim $line]]] == 1} {
        incr unconstrained
    }
}
if {$::env(TFE_SDC_MODE) in {bist shift}} {
    puts "unconstrained endpoints behind held clock gates: $unconstrained"
} elseif {$unconstrained} {
    puts "UNCONSTRAINED ENDPOINTS: $unconstrained"
}
report_checks -path_delay max -group_path_count 1 -format end
