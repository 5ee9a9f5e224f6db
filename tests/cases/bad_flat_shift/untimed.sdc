# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 4000.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]

# CASE ANALYSIS
# As in the cluster's constraints, shift holds scan_en at the port, which stops the rising clock at u_icg.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# PORT BUDGETS
# data_in and scan_in have no input delay, so launch_reg has no timed data input while capture_reg, behind
# the same gate, is timed from launch_reg.
set_input_delay -clock clk -max 1000.0 [get_ports enable]
set_input_delay -clock clk -min 100.0 [get_ports enable]
set_output_delay -clock clk -max 1000.0 [get_ports data_out]
set_output_delay -clock clk -min 0.0 [get_ports data_out]
