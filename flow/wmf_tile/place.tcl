source flow/common/setup.tcl
load_stage 4_scan
set_dont_use $DONT_USE

# SPARE CELLS
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign $SPARE_GRID spare_rows spare_columns
set spare_sites {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns) / double($dbu)}]
    set y [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows) / double($dbu)}]
    lappend spare_sites [list r${row}c$column $x $y]
  }
}
source flow/common/spares.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# SCAN STITCH
source flow/common/scan_stitch.tcl

# PORT BUFFERS
buffer_ports

# REPAIR
# The scan enable is held by case analysis in functional mode, and gets its
# buffer tree only when repair is told to take such ports too.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $SETUP_MARGIN

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHECKS AND REPORTS
estimate_parasitics -placement
source flow/common/check_clock_gates.tcl
set report_stage 5_place
source flow/common/report_timing.tcl

write_db $build/5_place.odb
write_def $build/5_place.def
