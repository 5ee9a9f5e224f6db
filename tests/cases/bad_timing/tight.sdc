set_cmd_units -time ps -capacitance fF

# CLOCKS
# The period is cut far below the path from one block's output register to the next block's input register.
create_clock -name clk -period 60.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
