# MODE
# Sign-off names the mode; the flow runs with scan_en and test_mode free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TFE_SDC_MODE)]} {
    set mode $::env(TFE_SDC_MODE)
} else {
    set mode flow
}
if {$mode ni {func bist shift flow}} {
    error "cluster.sdc: unknown mode $mode"
}

set_cmd_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 4000.0
    set pclk_period 4000.0
} else {
    set clk_period 892.8
    set pclk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% in both directions at every corner.
set sram_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# The slices' views are exact, with an early view of their own at the fast corner, so the slices take the
# common derates in every mode, the flow's too.

# CASE ANALYSIS
# Functional operation and BIST run with scan shift off and the reset synchronizers in use.
if {$mode in {func bist}} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift holds the shift enable and test mode high on the tester.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# BIST mode holds every slice's bist_run register at 1, so that the collars' BIST side is timed. The registers
# are seen only in a flat netlist; a slice read as its abstract holds its own BIST timing.
if {$mode eq "bist"} {
    foreach register [all_registers -cells] {
        if {![regexp {(^|[./])bist_run($|[^A-Za-z0-9_\[])} [get_full_name $register]]} {
            continue
        }
        set pin [get_pins -of_objects $register -filter "direction == output"]
        if {[get_property $pin lib_pin_name] eq "QN"} {
            set_case_analysis 0 $pin
        } else {
            set_case_analysis 1 $pin
        }
    }
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# PORT BUDGETS
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Shift leaves the tester 1 ns on each side of the 4 ns period, on every port of either clock.
if {$mode eq "shift"} {
    set quad_in 1000.0
    set quad_out 1000.0
    set l1_in 1000.0
    set l1_out 1000.0
    set filt_in 1000.0
    set filt_out 1000.0
    set apb_budget 1000.0
    set scan_in_budget 1000.0
    set scan_out_budget 1000.0
} else {
    set quad_in 400.0
    set quad_out 400.0
    set l1_in 400.0
    set l1_out 445.0
    set filt_in 400.0
    set filt_out 355.0
    set apb_budget 4000.0
    set scan_in_budget 400.0
    set scan_out_budget 355.0
}

# Shader-core link, clk
set quad_inputs [get_ports {quad_valid[*] quad_coord[*] quad_tile_x[*] quad_tile_y[*] quad_view[*] quad_desc[*]}]
set_input_delay {*}$at_clk -max $quad_in $quad_inputs
set_input_delay {*}$at_clk -min 0.0 $quad_inputs
set_output_delay {*}$at_clk -max $quad_out [get_ports {quad_ready[*]}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {quad_ready[*]}]

# L1 banks, clk
set_output_delay {*}$at_clk -max $l1_out [get_ports {l1_req_valid[*] l1_req_line[*] l1_req_mask[*] l1_req_slot[*]}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {l1_req_valid[*] l1_req_line[*] l1_req_mask[*] l1_req_slot[*]}]
set_input_delay {*}$at_clk -max $l1_in [get_ports {l1_gnt[*]}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {l1_gnt[*]}]

# Filter unit, clk
set_output_delay {*}$at_clk -max $filt_out [get_ports {filt_valid[*] filt_data[*]}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {filt_valid[*] filt_data[*]}]
set_input_delay {*}$at_clk -max $filt_in [get_ports {filt_ready[*]}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {filt_ready[*]}]

# APB, pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$at_pclk -max $apb_budget $apb_inputs
set_input_delay {*}$at_pclk -min 0.0 $apb_inputs
set_output_delay {*}$at_pclk -max $apb_budget $apb_outputs
set_output_delay {*}$at_pclk -min 0.0 $apb_outputs

# Scan, chains 0 to 58 on clk and chain 59 on pclk
set clk_scan_in [get_ports {scan_in[*]}]
set clk_scan_out [get_ports {scan_out[*]}]
set pclk_scan_in [get_ports {scan_in[59]}]
set pclk_scan_out [get_ports {scan_out[59]}]
set clk_scan_in [lsearch -all -inline -not -exact $clk_scan_in $pclk_scan_in]
set clk_scan_out [lsearch -all -inline -not -exact $clk_scan_out $pclk_scan_out]
if {$mode eq "flow"} {
    lappend clk_scan_in {*}[get_ports {scan_en test_mode}]
}
set_input_delay {*}$at_clk -max $scan_in_budget $clk_scan_in
set_input_delay {*}$at_clk -min 0.0 $clk_scan_in
set_output_delay {*}$at_clk -max $scan_out_budget $clk_scan_out
set_output_delay {*}$at_clk -min 0.0 $clk_scan_out
set_input_delay {*}$at_pclk -max $scan_in_budget $pclk_scan_in
set_input_delay {*}$at_pclk -min 0.0 $pclk_scan_in
set_output_delay {*}$at_pclk -max $scan_out_budget $pclk_scan_out
set_output_delay {*}$at_pclk -min 0.0 $pclk_scan_out

# The tester drives scan_in and samples scan_out only while shifting, where both are timed at 4 ns. In the
# functional modes a chain's first flop takes its shift input only with scan_en high, and nothing outside
# samples a chain's last flop, so setup is not checked on either there. The runs reach from the south edge to
# the north slices, across the whole cluster. Hold stays checked. scripts/checks/scan_shift.py proves on the
# final netlists that scan_in reaches only shift inputs and that every shift select comes from scan_en.
if {$mode in {func bist flow}} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# RESETS
# rst_n and presetn assert asynchronously into their reset_sync, so they have no input delay. Each is bounded
# to one core period to the synchronizer's flops, and its hold is not checked because the synchronizer
# releases the reset on its own clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise into the APB reset synchronizer.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# Requests, acknowledges and the core-reset flag cross through two-flop synchronizers, and the load and
# status words beside them are held until acknowledged. Each direction is bounded to one core period, so
# that a held word has settled before the synchronized handshake that qualifies it; hold does not apply.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The same bound from clk into pclk, for the acknowledges, BIST status and fail bits.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
