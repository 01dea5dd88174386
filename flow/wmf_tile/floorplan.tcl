source flow/common/setup.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/$design.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The scan swap comes after the floorplan, so each flop is counted at the
# size of its scan twin and the core holds the utilization after the swap.
set twins [dict create {*}$SCAN_FLOPS]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^([^_]+)_(.*)$} [$master getName] -> base suffix] && [dict exists $twins $base]} {
    set master [$db findMaster [dict get $twins $base]_$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Spare groups are fixed in the core before placement, so their area
# counts against the utilization too.
source flow/common/spare_cells.tcl
set spare_area [expr {[llength $SPARE_GRID] > 0 ? [lindex $SPARE_GRID 0] * [lindex $SPARE_GRID 1] * [spare_group_area $SPARE_SETS] : 0}]
set cell_area [expr {$cell_area + $spare_area}]

set site_width 0.054
set row_height 0.27
set core_width [expr {sqrt($cell_area / $UTILIZATION / $ASPECT_RATIO)}]
set core_width [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]
set core_height [expr {$cell_area / $UTILIZATION / $core_width}]
# The core height is a whole number of four rows. The top mirrors every
# other row of tiles, and only then can both orientations put the tile's
# pins on the top's 48 nm tracks at one row pitch.
set core_height [expr {ceil($core_height / (4 * $row_height)) * 4 * $row_height}]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN \
    [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]

puts [format "floorplan: cells %.1f um2 with %.1f um2 of spares, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $spare_area $core_width $core_height $die_width $die_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

# TRACKS
# M2 has seven tracks in each row, laid to the cells' pins, so it takes one
# track grid for each of them.
foreach {layer pitch offset} {
  M1 0.036 0.009
  M3 0.036 0.009
  M4 0.048 0.012
  M5 0.048 0.012
  M6 0.064 0.016
} {
  make_tracks $layer -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
}
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch 0.270 -y_offset $offset
}

# ROUTING LAYERS
set_routing_layers -signal [join $SIGNAL_LAYERS -] -clock [join $CLOCK_LAYERS -]

# TAPS
tapcell -tapcell_master $TAP_CELL -endcap_master $TAP_CELL -distance $TAP_DISTANCE

# PINS
# Pins keep the order of their buses along each edge, so that every copy of
# the tile meets the top's wiring the same way.
proc side_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

set pin_margin 2.0
dict for {side patterns} $PIN_SIDES {
  set names [side_ports $patterns]
  set count [llength $names]
  if {$side in {north south}} {
    set layer $PIN_LAYER_VERTICAL
    set span [expr {$die_width - 2 * $pin_margin}]
  } else {
    set layer $PIN_LAYER_HORIZONTAL
    set span [expr {$die_height - 2 * $pin_margin}]
  }
  set step [expr {$span / $count}]
  set index 0
  foreach name $names {
    set along [expr {$pin_margin + ($index + 0.5) * $step}]
    switch $side {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      east  { set location [list $die_width $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $side edge, $layer, [format %.3f $step] um apart"
}

write_db $build/2_floorplan.odb
