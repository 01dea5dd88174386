set design $::env(DESIGN)
set database $::env(DATABASE)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set min_rvt 0.35
set max_slvt 0.28

# Macros that the level must hold, as master and count pairs. The limits
# are judged only where JUDGE is 1, on the database that is signed off.
set expected {}
if {[info exists ::env(MACROS)]} { set expected $::env(MACROS) }
set judge 1
if {[info exists ::env(JUDGE)]} { set judge $::env(JUDGE) }

proc fail {message} {
  global design
  puts "vt $design: FAIL, $message"
  exit 1
}

# TYPICAL LIBRARIES
foreach vt {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
  }
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
}
if {![file exists $database]} { fail "$database is missing" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS BY THRESHOLD
# Taps and other cells without a timing model carry no logic and are not
# counted. Macros are kept apart by master.
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict lappend macros $name [$inst getName]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
  if {![llength [get_lib_cells -quiet $name]]} continue
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} { fail "no standard cells in $database" }
foreach {master count} $expected {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  if {$found != $count} { fail "$found instances of $master, not $count" }
}

# LEAKAGE
# Standard cells are the total less the macros. Each macro master is
# summed from its own instances, and needs a view with leakage.
with_output_to_variable power { report_power -digits 5 }
set leakage {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> watts]} {
    fail "no $group line in report_power"
  }
  dict set leakage $group $watts
}
set macro_leakage {}
dict for {master names} $macros {
  if {![llength [get_lib_cells -quiet $master]]} { fail "no view of $master" }
  with_output_to_variable text { report_power -instances [get_cells $names] -digits 5 }
  set sum 0.0
  set lines 0
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+\S+$} $line -> watts] && [string is double $watts]} {
      set sum [expr {$sum + $watts}]
      incr lines
    }
  }
  if {$lines != [llength $names]} { fail "report_power gave $lines of [llength $names] instances of $master" }
  if {$sum <= 0} { fail "the view of $master has no leakage" }
  dict set macro_leakage $master $sum
}

# REPORT
puts "vt $design: $database"
puts "  Vt        cells           area"
foreach {vt label} {R RVT L LVT SL SLVT} {
  puts [format "  %-5s %7d %5.1f%% %9.1f um2 %5.1f%%" $label [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] \
    [expr {100.0 * [dict get $areas $vt] / $total_area}]]
}
puts [format "  all   %7d        %9.1f um2" $total $total_area]
set own [expr {[dict get $leakage Total] - [dict get $leakage Macro]}]
puts [format "  TT leakage %.2f uW in the level's own standard cells" [expr {$own * 1e6}]]
dict for {master watts} $macro_leakage {
  set count [llength [dict get $macros $master]]
  puts [format "  TT leakage %.2f uW in %d x %s (%.2f uW each, from its view)" \
    [expr {$watts * 1e6}] $count $master [expr {$watts * 1e6 / $count}]]
}

# SPARE CELLS
# Their share of the level's own leakage, since they add nothing else.
set spares [get_cells -quiet spare_*]
if {[llength $spares]} {
  with_output_to_variable text { report_power -instances $spares -digits 6 }
  set sum 0.0
  set lines 0
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+\S+$} $line -> watts] && [string is double $watts]} {
      set sum [expr {$sum + $watts}]
      incr lines
    }
  }
  if {$lines != [llength $spares]} { fail "report_power gave $lines of [llength $spares] spare cells" }
  puts [format "  TT leakage %.2f uW in %d spare cells, %.1f%% of the level's own" \
    [expr {$sum * 1e6}] $lines [expr {100.0 * $sum / $own}]]
}

set rvt [expr {double([dict get $counts R]) / $total}]
set slvt [expr {double([dict get $counts SL]) / $total}]
if {!$judge} {
  puts "vt $design: limits not judged on this database"
  exit 0
}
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
