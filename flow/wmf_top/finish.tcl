source flow/common/corners.tcl
load_stage 8_vt
free_scan_enable

# FILLER CELLS
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires.
set FILLERS {}
foreach vt $VT_TAGS {
  lappend FILLERS FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $FILLERS
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_constraints_again

# CHECKS AND REPORTS
set report_stage final
source flow/common/report_timing.tcl
report_checks -path_delay min -scene FF -group_path_count 10 -digits 1 > $reports/final_hold.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
source flow/wmf_top/clock_report.tcl
set lines [list \
  [format "hold WNS %.1f ps at FF, TNS %.1f ps; %.1f ps at SS" [worst_slack -min -scene FF] \
    [total_negative_slack -min -scene FF] [worst_slack -min -scene SS]] \
  "router violations [router_violations $reports/final_drc.rpt]" \
  "antenna violations [check_antennas]" \
  "wiring faults [wiring_faults]"]
set channel [open $reports/final_summary.txt a]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
