set_units -time ps -capacitance fF
###############################################################################
# Created by write_sdc
###############################################################################
current_design timing_top
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 300.0000 [get_ports {clk}]
set_clock_uncertainty -setup 27.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_block0/in_reg/CLK}] [get_ports {data_in}]
set_input_delay 210.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_block0/in_reg/CLK}] [get_ports {data_in}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_block0/in_reg/CLK}] [get_ports {data_out}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_block0/in_reg/CLK}] [get_ports {data_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {data_out}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
