set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
# Capture is the project's own check (flat timing); sign-off has func and shift.
if {$mode ni {func shift capture}} {
    error "wmf_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
    set core_period 667
} else {
    set core_period 10000
}
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The line-buffer macros have a typical view only, so their delays get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# MODES
if {$mode eq "shift"} {
    # Shift holds the scan enable high for the whole load, so every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode and capture keep the scan multiplexers on D and let the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "func"} {
    # The reset synchronizers are in use, not bypassed.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The tester holds test mode through shift and capture, bypassing the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views are written without the drivers, because the model would
# count the clock driver's delay into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set data_inputs [get_ports {rst_n flow_in_valid flow_in_data[*] refined_out_ready ring_rst_n ring_in scan_in[*]}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# flow-in
set flow_inputs [get_ports {flow_in_valid flow_in_data[*]}]
set_input_delay {*}$core_outside -max 434 $flow_inputs
set_input_delay {*}$core_outside -min 0 $flow_inputs
set_output_delay {*}$core_outside -max 434 [get_ports flow_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports flow_in_ready]

# refined-out
set_input_delay {*}$core_outside -max 300 [get_ports refined_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports refined_out_ready]
set refined_outputs [get_ports {refined_out_valid refined_out_data[*]}]
set_output_delay {*}$core_outside -max 300 $refined_outputs
set_output_delay {*}$core_outside -min 0 $refined_outputs

# ring
# The ring master drives its reset on ring_clk, so the reset takes the ring budget like ring_in.
set ring_inputs [get_ports {ring_in ring_rst_n}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# scan
# The chains shift on the slow clock and their ports take half its period.
# In functional mode they carry no data, so the outside keeps a tenth of clk
# and the chain ends, wherever stitching leaves them, stay bounded.
set scan_budget [expr {$mode eq "shift" ? $core_period / 2 : $core_period / 10}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
# Chain 0 ends in the ring's reply shifter, so in shift its output counts
# from ring_clk, the clock that launches it.
if {$mode eq "shift"} {
    set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
    set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[0]}]
    set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[0]}]
} else {
    set core_scan_outputs [get_ports {scan_out[*]}]
}
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# RESET
# The core reset pin is asynchronous to clk and enters through the two-flop
# synchronizer, so it is bounded to one core period instead of timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The synchronizer, not an edge, sets when the reset is seen, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSING
# Shift does not run the ring handshake, and the tester drives both clocks
# in phase, so there chain 0's hop from clk into ring_clk through its
# lockup latch is timed as a synchronous path, and the bounds below apply
# in the other modes only.
if {$mode ne "shift"} {
    # The ring command crosses into clk as data qualified by a synchronized
    # request level, so its delay is bounded to one core period rather than cut.
    set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
    # The request level settles for two clk cycles before the command is read, so hold is not checked.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # The reply crosses back as data qualified by a synchronized acknowledge, with the same bound.
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
    # The acknowledge settles for two ring_clk cycles before the reply is shifted out, so hold is not checked.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
} else {
    # With scan_en at 1 every scan flop takes SI, so the D inputs of the
    # crossing's clk flops capture nothing in shift, and their hold from
    # ring_clk, which arrives about 300 ps before clk, is left out. Their
    # setup stays timed.
    set_false_path -hold -from [get_clocks ring_clk] \
        -to [get_pins {u_ring.core_command*/D u_ring.u_request_sync.stage1*/D}]
}
