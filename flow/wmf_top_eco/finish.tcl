source flow/common/corners.tcl
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
free_scan_enable

# FILLER CELLS
# Plain fillers only, as in the release, since decap cells placed after
# routing can break spacing to the wires.
set FILLERS {}
foreach vt $VT_TAGS {
  lappend FILLERS FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $FILLERS
global_connect
check_placement -verbose

# FINAL DATABASE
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
source flow/wmf_top/clock_report.tcl
set lines {}
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc constraints/$design.sdc
  lappend lines [format "after %s: setup %.1f ps at SS, %.1f ps at FF; hold %.1f ps at SS, %.1f ps at FF" \
    $mode [worst_slack -max -scene SS] [worst_slack -max -scene FF] \
    [worst_slack -min -scene SS] [worst_slack -min -scene FF]]
}
unset ::SIGNOFF_MODE
read_constraints_again
lappend lines \
  [format "hold WNS %.1f ps at FF, TNS %.1f ps; %.1f ps at SS" [worst_slack -min -scene FF] \
    [total_negative_slack -min -scene FF] [worst_slack -min -scene SS]] \
  "router violations [router_violations $reports/final_drc.rpt]" \
  "antenna violations [check_antennas]" \
  "wiring faults [wiring_faults]"
set channel [open $reports/final_summary.txt a]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
