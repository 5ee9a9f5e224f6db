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
    error "slice.sdc: unknown mode $mode"
}

set_cmd_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CLOCKS
if {$mode eq "shift"} {
    set clock_period 4000.0
} else {
    set clock_period 892.8
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# DERATES
# Timing views are written without them (TFE_SDC_NO_DERATE): the cluster derates a view's arcs again, and in
# r08 the slice's late derate inside the hand-off view's arcs made the cluster's hold 18 ps better than flat.
if {![info exists ::env(TFE_SDC_NO_DERATE)]} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay

    # The SRAM macros have a typical view only, so they carry 10% in both directions at every corner.
    set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# CASE ANALYSIS
# Functional operation and BIST run with scan shift off and the reset bypass off.
if {$mode in {func bist}} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift holds the shift enable and test mode high on the tester.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# BIST mode times the collars' BIST side only, so the controller's bist_run register is held at 1.
# Its scan flop has only an inverted output, which is then held at 0.
if {$mode eq "bist"} {
    set bist_run_pins {}
    foreach register [all_registers -cells] {
        if {![regexp {(^|[./])bist_run($|[^A-Za-z0-9_\[])} [get_full_name $register]]} {
            continue
        }
        lappend bist_run_pins {*}[get_pins -of_objects $register -filter "direction == output"]
    }
    if {[llength $bist_run_pins] != 1} {
        error "slice.sdc: expected one bist_run register output, found [llength $bist_run_pins]"
    }
    if {[get_property $bist_run_pins lib_pin_name] eq "QN"} {
        set_case_analysis 0 $bist_run_pins
    } else {
        set_case_analysis 1 $bist_run_pins
    }
}

# PORT ELECTRICAL
# Abstract views are written without a driver, because write_timing_model adds its delay to every arc.
if {![info exists ::env(TFE_SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# PORT BUDGETS
# Shift leaves 1 ns of the 4 ns period on each side of the slice edge for the run to the cluster pin.
if {$mode eq "shift"} {
    set outer_budget 2000.0
    set spine_budget 2000.0
} else {
    set outer_budget 500.0
    set spine_budget 450.0
}
set outside [at_mean_arrival clk]

# Outer edge, shader-core link
set quad_inputs [get_ports {quad_valid quad_coord[*] quad_tile_x[*] quad_tile_y[*] quad_view quad_desc[*]}]
set_input_delay {*}$outside -max $outer_budget $quad_inputs
set_input_delay {*}$outside -min 0.0 $quad_inputs
set_output_delay {*}$outside -max $outer_budget [get_ports quad_ready]
set_output_delay {*}$outside -min 0.0 [get_ports quad_ready]

# Spine edge, links, loads, BIST and reset
set spine_inputs [get_ports {rst_n req_credit[*] lane_credit load_valid load_target[*] load_addr[*] load_beat[*] load_data[*] bist_hold bist_start}]
set spine_outputs [get_ports {req_valid[*] req_line[*] req_slot[*] lane_valid lane_data[*] load_done bist_idle bist_done bist_fail[*]}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Spine edge, scan
# scan_en and test_mode get a budget only where no case analysis holds them.
set scan_inputs [get_ports {scan_in[*]}]
if {$mode eq "flow"} {
    lappend scan_inputs {*}[get_ports {scan_en test_mode}]
}
set_input_delay {*}$outside -max $spine_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $spine_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
