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
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# PORT BUDGETS
set_input_delay -clock clk -max 1000.0 [get_ports {enable data_in scan_in}]
set_input_delay -clock clk -min 100.0 [get_ports {enable data_in scan_in}]
set_output_delay -clock clk -max 1000.0 [get_ports data_out]
set_output_delay -clock clk -min 0.0 [get_ports data_out]
