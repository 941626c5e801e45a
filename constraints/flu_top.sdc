# flu_top constraints

source /opt/signoff/sdc.tcl

# Mode selection
# The flow runs mode flow, which is func with scan_en left free so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "flu_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clk
set period [expr {$shift ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]

# Test controls
if {$mode eq "func"} {
    # Hold scan and test mode off in functional operation.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "flow"} {
    # Hold test mode off, and leave scan_en free so that the flow also repairs shift paths.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Hold test mode on in shift. scan_en stays free, so capture is timed too.
    set_case_analysis 1 [get_ports test_mode]
}

# clk_cfg
# The clock is defined on the output of the clock mux cell, after the divider register, because the tree builder
# crashes on a clock created on the divider's own output. In shift the mux passes clk itself.
set cfg_mux [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_cfg_clock_mux*]
set cfg_clock_pin [get_pins -of_objects $cfg_mux -filter "direction == output"]
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    # With both corners in one session, OpenSTA gives a generated clock the earliest source latency of all corners
    # as its early latency and the latest as its late one: 217 and 411 ps at the mux for both corners, against 217 ps
    # fast and 411 ps slow one corner at a time. The flow, which loads both corners, defines the clock on the gate
    # that drives the mux's divided input once the tree is built, so that only the divider's clock-to-output and
    # that gate are mixed.
    set cfg_divided_net [get_nets -of_objects [get_pins [get_full_name $cfg_mux]/B1]]
    create_generated_clock -name clk_cfg -source [get_ports clk] -divide_by 2 \
        [get_pins -of_objects $cfg_divided_net -filter "direction == output"]
} elseif {$shift} {
    create_generated_clock -name clk_cfg -source [get_ports clk] -divide_by 1 $cfg_clock_pin
} else {
    create_generated_clock -name clk_cfg -source [get_ports clk] -divide_by 2 $cfg_clock_pin
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
# Abstract views are written without a driving cell, because the model would count it into every arc.
if {![info exists ::env(FLU_ABSTRACT)] || !$::env(FLU_ABSTRACT)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival clk_cfg]
set half [expr {$period / 2}]

set request_in [get_ports {req*_valid req*_data[*]}]
set request_out [get_ports req*_ready]
set result_out [get_ports {res*_valid res*_data[*]}]
set exception_in [get_ports exq_ready]
set exception_out [get_ports {exq_valid exq_data[*]}]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set control_in [get_ports {rst_n scan_en test_mode scan_in[*]}]
set control_out [get_ports {cfg_phase scan_out[*]}]
set cfg_control_in [get_ports cfg_rst_n]

if {$shift} {
    set_input_delay {*}$outside -max $half [concat $request_in $exception_in $control_in]
    set_output_delay {*}$outside -max $half [concat $request_out $result_out $exception_out $control_out]
} else {
    # Parser requests and results
    set_input_delay {*}$outside -max 400 $request_in
    set_output_delay {*}$outside -max 400 $request_out
    set_output_delay {*}$outside -max 450 $result_out

    # Exception queue
    set_input_delay {*}$outside -max 550 $exception_in
    set_output_delay {*}$outside -max 550 $exception_out

    # Resets, phase, scan and test pins
    set_input_delay {*}$outside -max $half $control_in
    set_output_delay {*}$outside -max $half $control_out
}
set_input_delay {*}$outside -min 0 [concat $request_in $exception_in $control_in]
set_output_delay {*}$outside -min 0 [concat $request_out $result_out $exception_out $control_out]

# AXI4-Lite and the configuration reset, on clk_cfg
set cfg_period [expr {$shift ? $period : 2 * $period}]
set cfg_budget [expr {$cfg_period / 2}]
set_input_delay {*}$cfg_outside -max $cfg_budget [concat $axi_in $cfg_control_in]
set_output_delay {*}$cfg_outside -max $cfg_budget $axi_out
set_input_delay {*}$cfg_outside -min 0 [concat $axi_in $cfg_control_in]
set_output_delay {*}$cfg_outside -min 0 $axi_out
