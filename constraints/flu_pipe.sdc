# flu_pipe constraints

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
    error "flu_pipe.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clk
set period [expr {$shift ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
# Abstract views are written without a driving cell, because the model would count it into every arc. The
# specification's BUFx4 drives the clock pin too, which makes the partition's own clock 7 to 18 ps later than flat
# timing of top run 16 reads it.
if {![info exists ::env(FLU_ABSTRACT)] || !$::env(FLU_ABSTRACT)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Output transition at the pin
# The kit's 320 ps limit holds at cell pins only, so nothing bounded the slew at an output port. The north outputs
# reach their pins over 90 to 160 um of wire past the macros, and partition run 17 left 80 of its 376 outputs over
# 250 ps at this 10 fF, up to 408 ps (hit_index[1], a BUFx2 port buffer 140 um from its pin). Through the views, top
# run 25 then read 48 pins over 320 ps on those nets right at the partition's pins, which the top cannot mend.
set_max_transition 320 [all_outputs]

# Port budgets
set outside [at_mean_arrival clk]
set half [expr {$period / 2}]

set request_in [get_ports {req_valid req_data[*]}]
set request_out [get_ports req_ready]
set result_out [get_ports {res_valid res_data[*]}]
set north_in [get_ports {upd_valid upd_op[*] upd_way[*] upd_index[*] upd_data[*]}]
set reset_in [get_ports rst_n]
set north_out [get_ports {upd_rvalid upd_rdata[*] upd_rerr[*] miss_* hit_* err_*}]
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

if {$shift} {
    set_input_delay {*}$outside -max $half [concat $request_in $north_in $reset_in $test_in]
    set_output_delay {*}$outside -max $half [concat $request_out $result_out $north_out $test_out]
} else {
    # Request and result, 50 ps beyond the top budgets for the port buffer strip
    set_input_delay {*}$outside -max 450 $request_in
    set_output_delay {*}$outside -max 450 $request_out
    set_output_delay {*}$outside -max 500 $result_out

    # Update bus and reports, to and from top registers up to 380 um away
    set_input_delay {*}$outside -max 500 $north_in
    set_output_delay {*}$outside -max 550 $north_out

    # Block reset, straight from the top's port with its budget of 500 and up to 290 ps of buffered wire
    set_input_delay {*}$outside -max 800 $reset_in

    # Scan and test pins
    set_input_delay {*}$outside -max $half $test_in
    set_output_delay {*}$outside -max $half $test_out
}
set_input_delay {*}$outside -min 0 [concat $request_in $north_in $test_in]

# Request inputs, 6 ps of hold margin in the flow
# Flat timing reads the request inputs' hold 4 to 5 ps worse than the top does through this level's view (top run 21
# with partition run 15: -4.7 ps at FF on req1_data[96]), so the flow keeps that margin inside the partition.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -min -6 $request_in
}

# Block reset, at least 40 ps after the mean
# The top's rst_n reaches every partition through its port buffer and at least 170 um of wire, 107 ps or more at
# the fast corner after run 8's tree. With a minimum of 0, the 200 ps window left by the 800 ps budget held too
# little room for hold delay at the fast corner next to its cost at the slow one.
set_input_delay {*}$outside -min 40 $reset_in
set_output_delay {*}$outside -min 0 [concat $request_out $result_out $north_out $test_out]
