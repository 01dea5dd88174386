set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 667 [get_ports clk]
}
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODES
if {$mode eq "shift"} {
  # Shift holds the scan enable high, so every scan flop takes SI and every
  # clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode is held with the scan enable, as the tester drives both.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode keeps the scan multiplexers on D and lets the clock
  # gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional mode.
  set_case_analysis 0 [get_ports test_mode]
}

# PORT GROUPS
set north_inputs [get_ports {col_valid col_data[*] col_slots[*] col_last cfg_valid cfg_addr[*] cfg_data[*]}]
set north_outputs [get_ports col_credit]
set east_inputs [get_ports res_ack]
set east_outputs [get_ports {res_valid res_data[*]}]
set west_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set west_outputs [get_ports {scan_out[*]}]

# PORT DRIVERS AND LOADS
# Every tile pin faces a top flop a short wire away (about 20 um of M4 or M5).
foreach ports [list $north_inputs $east_inputs $west_inputs] {
  set_load 3 $ports     ;# wire
}
foreach ports [list $north_outputs $east_outputs $west_outputs] {
  set_load 4 $ports     ;# wire and the D pin of a top flop
}

# Timing views are written without the driver, since the model would count
# its delay into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]    ;# a leaf of the top's clock tree
  foreach ports [list $north_inputs $east_inputs $west_inputs] {
    set_driving_cell -lib_cell DFFHQNx2_ASAP7_75t_R -pin QN $ports
  }
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# COLUMN AND CONFIGURATION PORTS (north)
set_input_delay {*}$outside -max 400 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 400 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# RESULT PORTS (east)
set_input_delay {*}$outside -max 400 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 400 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# RESET AND TEST PORTS (west)
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
