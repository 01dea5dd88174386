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

# REVISION TIES
# Design repair joins tie cells whose loads a neighbour could serve, which
# would take revision bits off their own cells, so both cells of every pair
# and their nets are kept as they are.
set kept_ties 0
foreach inst [$block getInsts] {
  foreach pattern $KEEP_TIE_CELLS {
    if {![string match $pattern [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr kept_ties
  }
}
puts "revision ties kept: $kept_ties"

# SPARE CELLS
# The groups go where the registers will be, which a first timing-driven
# global placement shows: two in each macro pin channel at a third and two thirds of the
# macro height, for the address, data and read capture flops there, then
# greedily the register site that reaches most registers not yet within
# SPARE_RADIUS of a group. The radius leaves room below the 40 um rule for
# the registers to move in the final placement. The first placement is then
# undone, and the logic places around the fixed groups.
set dbu [$block getDbUnitsPerMicron]
source flow/wmf_top/spare_cover.tcl

global_placement -timing_driven -density $PLACE_DENSITY
write_registers $build/spare_registers.txt


set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SRAM_MASTER} continue
  regexp {lb(\d)_(even|odd)} [$inst getName] -> buffer parity
  dict set pairs $buffer $parity [$inst getBBox]
}
set channel [open $build/spare_channels.txt w]
foreach buffer [lsort [dict keys $pairs]] {
  set even [dict get $pairs $buffer even]
  set odd [dict get $pairs $buffer odd]
  set x [expr {([$even xMax] + [$odd xMin]) / 2.0 / $dbu}]
  foreach {name share} {low 0.333 high 0.667} {
    puts $channel "lb${buffer}_$name $x [expr {([$odd yMin] + $share * [$odd dy]) / $dbu}]"
  }
}
close $channel

set spare_sites {}
foreach line [split [exec python3 flow/wmf_top/spare_sites.py $build/spare_registers.txt $build/spare_channels.txt \
    --radius $SPARE_RADIUS] "\n"] {
  if {[llength $line] == 3} { lappend spare_sites $line }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} { $inst setPlacementStatus NONE }
}
source flow/common/spares.tcl

# PORT BUFFERS
buffer_ports -buffer_cell $PORT_BUFFER

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# Registers that the timing-driven placement took further than
# SPARE_CHECK_RADIUS from every group get groups of their own, which the
# legalization below makes room for.
set spare_sites [spare_sites_beyond $SPARE_CHECK_RADIUS p]
if {[llength $spare_sites]} { source flow/common/spares.tcl }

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

# Legalization moves some registers beside the macros by up to 11 um from
# where global placement left them (u_lb2_even.enable, 41.1 um from its
# group in the build of 02ee200), so the cover is checked again on the
# legal placement, and groups added there are legalized around.
set spare_sites [spare_sites_beyond $SPARE_CHECK_RADIUS q]
if {[llength $spare_sites]} {
  source flow/common/spares.tcl
  detailed_placement
}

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
