set design $::env(DESIGN)
set database $::env(DATABASE)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set min_rvt 0.35
set max_slvt 0.28

# TYPICAL LIBRARIES
foreach vt {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
  }
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
}
read_db $database

# CELLS BY THRESHOLD
# Taps and other cells without a timing model carry no logic and are not
# counted, nor are macros.
set counts [dict create R 0 L 0 SL 0]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
  if {![llength [get_lib_cells -quiet $name]]} continue
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "vt $design: no standard cells in $database"
  exit 1
}

# LEAKAGE
with_output_to_variable power { report_power -digits 5 }
set leakage {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> watts]} {
    puts "vt $design: no $group line in report_power"
    exit 1
  }
  dict set leakage $group $watts
}

# REPORT
set rvt [expr {double([dict get $counts R]) / $total}]
set slvt [expr {double([dict get $counts SL]) / $total}]
puts "vt $design: $database"
foreach {vt label} {R RVT L LVT SL SLVT} {
  puts [format "  %-5s %7d  %5.1f%%" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts [format "  cells %7d, macros %d" $total $macros]
set own [expr {[dict get $leakage Total] - [dict get $leakage Macro]}]
puts [format "  TT leakage %.2f uW in standard cells, %.2f uW in macros" [expr {$own * 1e6}] [expr {[dict get $leakage Macro] * 1e6}]]

set status 0
if {$rvt < $min_rvt} {
  puts [format "vt $design: FAIL, RVT %.1f%% is under %.0f%%" [expr {100 * $rvt}] [expr {100 * $min_rvt}]]
  set status 1
}
if {$slvt > $max_slvt} {
  puts [format "vt $design: FAIL, SLVT %.1f%% is over %.0f%%" [expr {100 * $slvt}] [expr {100 * $max_slvt}]]
  set status 1
}
if {$status == 0} { puts "vt $design: PASS" }
exit $status
