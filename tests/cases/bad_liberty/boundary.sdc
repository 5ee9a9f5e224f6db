set_cmd_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 300.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200.0 [get_ports data_in]
set_input_delay {*}$outside -min 0.0 [get_ports data_in]
set_output_delay {*}$outside -max 100.0 [get_ports data_out]
set_output_delay {*}$outside -min 0.0 [get_ports data_out]
