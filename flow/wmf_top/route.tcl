source flow/common/corners.tcl
load_stage 6_cts
set_dont_use [concat $DONT_USE $HOLD_DONT_USE]
free_scan_enable

# GLOBAL ROUTE
set_routing_layers -signal [join $SIGNAL_LAYERS -] -clock [join $CLOCK_LAYERS -]
set_global_routing_layer_adjustment [join $SIGNAL_LAYERS -] 0.25
global_route -congestion_report_file $reports/7_congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_constraints_again
set report_stage 7_groute
source flow/common/report_timing.tcl
puts [format "hold WNS %.1f ps at FF" [worst_slack -min -scene FF]]

# REPAIR ON GLOBAL ROUTES
# Hold goes first. With setup first, the router dropped every setup move
# that cost hold (RSZ-9930) while the flow-in ends still missed hold at
# FF, and the slew buffers of design repair were left on the collector
# paths (release 2.0: -135.6 ps here, runs/wmf_top_traces.rst).
set SETUP_MARGIN 5
set HOLD_MARGIN 3
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set report_stage 7_groute_repaired
source flow/common/report_timing.tcl
puts [format "hold WNS %.1f ps at FF, %.1f ps at SS" [worst_slack -min -scene FF] [worst_slack -min -scene SS]]

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to be clean.
set antenna_nets [check_antennas -report_file $reports/7_antenna.rpt]
puts "antenna violations on global routes: $antenna_nets"

# DETAILED ROUTE
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] -top_routing_layer [lindex $SIGNAL_LAYERS 1]
check_antennas -report_file $reports/7_route_antenna.rpt

write_db $build/7_route.odb
