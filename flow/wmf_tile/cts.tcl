source flow/common/corners.tcl
load_stage 5_place
set_dont_use $DONT_USE
free_scan_enable

# CLOCK TREE
# Skew is bounded, since sign-off wants the port registers within 30 ps of
# the mean arrival and the builder would otherwise spend skew on timing.
# Low-Vt buffers and a 60 ps slew aim (under 40 ps at TT) keep the
# insertion near 210 ps at SS, where RVT buffers gave 290 ps and the 5%
# clock derates cost 20 ps more of setup.
set CTS_MAX_SKEW 20
set CTS_MAX_SLEW 60
set CTS_BUFFERS {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
clock_tree_synthesis -buf_list $CTS_BUFFERS {*}[tree_options $CTS_MAX_SKEW $CTS_MAX_SLEW]
set_propagated_clock [all_clocks]

# SCAN ENABLE
# The enable reaches every scan flop and clock gate, so it gets a buffer
# tree of its own.
estimate_parasitics -placement
repair_design {*}[case_port_options]

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
free_scan_enable
estimate_parasitics -placement

# REPAIR
# Top effort closes the weight stage's 20-level paths, which normal effort
# left 17 ps short for want of area.
set SETUP_MARGIN 10
set HOLD_MARGIN 5
repair_effort top
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_effort normal
detailed_placement
check_placement -verbose

# CHECKS AND REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
set report_stage 6_cts
source flow/common/report_timing.tcl
report_checks -path_delay min -scene FF -group_path_count 10 -digits 1 > $reports/6_cts_hold.rpt
puts [format "hold WNS %.1f ps at FF, %.1f ps at SS" [worst_slack -min -scene FF] [worst_slack -min -scene SS]]

write_db $build/6_cts.odb
