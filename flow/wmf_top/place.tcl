source flow/common/setup.tcl
set_thread_count $THREADS
load_stage 4_scan
set_dont_use [concat $DONT_USE $PLACE_DONT_USE]
set_routing_layers -signal [join $SIGNAL_LAYERS -] -clock [join $CLOCK_LAYERS -]

# REGIONS
# The flops were replaced by their scan twins, so the groups are filled here.
set block [ord::get_db_block]
dict for {name patterns} $PLACE_REGIONS {
  set group [$block findGroup $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members instances"
}

# PORT BUFFERS
buffer_ports -buffer_cell $PORT_BUFFER

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# Both placers keep every other cell out of a region, which would push the
# repair buffers of the broadcast and the results out of the channels. The
# regions have done their work once the units stand in them, so they go.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# SCAN STITCH
source flow/common/scan_stitch.tcl

# REPAIR
# The scan enable and the test mode are held by case analysis, so their nets
# are buffered only when asked. Most of the die is tiles and macros, so each
# repair is legalized before the next one reads its wires.
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $MAX_WIRE_LENGTH
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_MARGIN
detailed_placement

# CHECKS AND REPORTS
check_placement -verbose
estimate_parasitics -placement
source flow/common/check_clock_gates.tcl
set report_stage 5_place
source flow/common/report_timing.tcl
set channel [open $reports/5_place.timing w]
puts $channel "wns $wns"
puts $channel "tns $tns"
close $channel

# MACROS
# Every macro must lie inside the core, on the placement grid, and be fixed.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set misplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0
                     && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  if {!$inside || !$on_grid || ![$inst isFixed]} {
    puts "macro [$inst getName]: inside $inside, on grid $on_grid, status [$inst getPlacementStatus]"
    incr misplaced
  }
}
if {$misplaced} { error "$misplaced macros misplaced" }

write_db $build/5_place.odb
write_def $build/5_place.def
