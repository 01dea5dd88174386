set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} \
  -digits 1 > $reports/${report_stage}_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > $reports/${report_stage}_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_stage}_limits.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# AREA AND CELLS
# Physical-only cells (taps) count in utilization but not among the cells.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set physical_area 0.0
set cells 0
set thresholds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getType] ne "CORE"} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  regexp {_([A-Z]+)$} [$master getName] -> threshold
  dict incr thresholds $threshold
}

set lines [list \
  [format "stage %s, corner %s" $report_stage $corner] \
  [format "setup WNS %.1f ps, TNS %.1f ps" $wns $tns] \
  [format "core %.1f um2, cells %.1f um2, taps %.1f um2, utilization %.1f%% (%.1f%% with taps)" \
    $core_area $cell_area $physical_area [expr {100 * $cell_area / $core_area}] \
    [expr {100 * ($cell_area + $physical_area) / $core_area}]] \
  [format "cells %d" $cells]]
dict for {threshold count} $thresholds {
  lappend lines [format "  %-3s %6d  %.1f%%" $threshold $count [expr {100.0 * $count / $cells}]]
}
set channel [open $reports/${report_stage}_summary.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
