set netlist $::env(NETLIST)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }

foreach vt {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}
if {![file exists $netlist]} {
  puts "cone_vt: FAIL, $netlist is missing"
  exit 1
}
read_verilog $netlist
link_design wmf_tile

proc threshold {cell} {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {_(R|L|SL)$} $master -> vt]} {
    puts "cone_vt: FAIL, no threshold in $master"
    exit 1
  }
  return $vt
}

proc logic_cell {cell} {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILLER|DECAP)} $master]}
}

# WHOLE TILE
set total [dict create R 0 L 0 SL 0]
set logic_total 0
foreach cell [get_cells *] {
  if {![logic_cell $cell] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [get_property [get_lib_cells -of_objects $cell] name]]} continue
  dict incr total [threshold $cell]
  incr logic_total
}

# MERGED CONES
# The logic in front of each register of the merged stages, up to the
# registers that feed it.
set union {}
foreach {stage pattern} {distance *.u_pair.distance* product *.u_pair.product* column_sum *.u_lane.column_sum*} {
  set registers [get_cells $pattern]
  if {[llength $registers] == 0} {
    puts "cone_vt: FAIL, no registers match $pattern"
    exit 1
  }
  set counts [dict create R 0 L 0 SL 0]
  set cone 0
  foreach cell [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] -flat -only_cells] {
    if {![logic_cell $cell]} continue
    dict incr counts [threshold $cell]
    incr cone
    dict set union [get_full_name $cell] [threshold $cell]
  }
  puts [format "cone %-10s %5d registers %6d cells: R %6d L %6d SL %6d" $stage [llength $registers] $cone \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}
set merged [dict create R 0 L 0 SL 0]
dict for {name vt} $union { dict incr merged $vt }
set cone_cells [dict size $union]
set cone_fast [expr {[dict get $merged L] + [dict get $merged SL]}]
puts [format "cones together %6d cells: R %6d L %6d SL %6d" $cone_cells [dict get $merged R] [dict get $merged L] [dict get $merged SL]]
puts [format "tile %6d cells: R %6d (%.1f%%) L %6d SL %6d" $logic_total [dict get $total R] \
  [expr {100.0 * [dict get $total R] / $logic_total}] [dict get $total L] [dict get $total SL]]

# MIX
# At least 35% RVT leaves at most 65% of the tile's cells for LVT and SLVT.
# If every cone cell stayed LVT, the rest of the tile could still hold this
# share of RVT.
set fast_room [expr {0.65 * $logic_total}]
puts [format "cone cells in LVT or SLVT %d, %.1f%% of the tile's cells, against at most %.0f (65%%)" \
  $cone_fast [expr {100.0 * $cone_fast / $logic_total}] $fast_room]
puts [format "if all %d cone cells were LVT, RVT could still be %.1f%% of the tile" \
  $cone_cells [expr {100.0 * ($logic_total - $cone_cells) / $logic_total}]]
