source flow/common/setup.tcl
set_thread_count $THREADS

read_verilog $BUILD_DIR/1_synth.v
link_design wmf_top
read_sdc constraints/wmf_top.sdc

# MACROS BY QUERY
set block [ord::get_db_block]
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $SRAM_MASTER} {
    lappend srams $inst
  } elseif {$master eq $TILE_MASTER} {
    lappend tiles $inst
  }
}
if {[llength $srams] != 8 || [llength $tiles] != 12} {
  error "expected 8 line-buffer macros and 12 tiles, found [llength $srams] and [llength $tiles]"
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [size_of [lindex $tiles 0]] tile_width tile_height
lassign [size_of [lindex $srams 0]] sram_width sram_height

# OUTLINE
# The die is release 1.1's, so the SoC keeps its pins and bump sites. The
# tiles' pitches round down to the placement grid, so no channel is wider
# than planned, and the tile array must fit the die.
set site_width 0.054
set row_height 0.27
lassign $DIE_SIZE die_width die_height

# The tiles' column and result pins lie on their own 48 nm M5 and M4
# tracks, and must meet the top's tracks in every column and in the
# orientation of every row. Each pitch therefore comes down from the widest
# channel, one grid step at a time, until they do: columns by a whole number
# of tracks, mirrored rows by half a track more than the tile's height.
set TRACK_PITCH 0.048
proc nm {value} { expr {round($value * 1000)} }
set track_nm [nm $TRACK_PITCH]
set column_pitch [expr {floor(($tile_width + $TILE_CHANNEL) / $site_width) * $site_width}]
while {[nm $column_pitch] % $track_nm} {
  set column_pitch [expr {$column_pitch - $site_width}]
}
set row_pitch [expr {floor(($tile_height + $TILE_CHANNEL) / $row_height) * $row_height}]
while {([nm $row_pitch] + [nm $tile_height]) % $track_nm != $track_nm / 2 || (2 * [nm $row_pitch]) % $track_nm} {
  set row_pitch [expr {$row_pitch - $row_height}]
  if {$row_pitch < $tile_height + $TILE_CHANNEL / 2} {
    error "no row pitch within [expr {$TILE_CHANNEL / 2}] um of the widest channel puts a [format %.3f $tile_height] um tile's pins on the tracks"
  }
}
set tiles_height [expr {3 * $row_pitch + $tile_height}]
if {$tiles_height + 2 * $EDGE_MARGIN > $die_height} {
  error "outline: [format %.1f [expr {$tiles_height + 2 * $EDGE_MARGIN}]] um of height needed, $die_height um given"
}

set sram_pitch [expr {ceil($sram_width / $site_width) * $site_width}]
set odd_offset [expr {$sram_pitch + ceil($SRAM_CHANNEL / $site_width) * $site_width}]
# Neighbouring pairs stand back to back one site apart. At the 28 nm that
# the macro width leaves, their M4 obstructions break the spacing rule.
set pair_width [expr {$odd_offset + $sram_pitch + $site_width}]
set band_width [expr {4 * $pair_width}]
set tiles_width [expr {2 * $column_pitch + $tile_width}]
set needed [expr {2 * $EDGE_MARGIN + $band_width + $BROADCAST_GAP + $tiles_width + $COLLECTOR_BAND}]
if {$needed > $die_width} {
  error "outline: [format %.1f $needed] um of width needed, [format %.1f $die_width] um given"
}

initialize_floorplan -site $SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_INSET $CORE_INSET [expr {$die_width - $CORE_INSET}] [expr {$die_height - $CORE_INSET}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, tile %.3f x %.3f um, macro row %.2f um, gap to tiles %.2f um" \
  $die_width $die_height $tile_width $tile_height $band_width \
  [expr {$die_width - $needed + $BROADCAST_GAP}]]
puts [format "tiles: pitch %.3f x %.3f um, channels %.3f and %.3f um" \
  $column_pitch $row_pitch [expr {$column_pitch - $tile_width}] [expr {$row_pitch - $tile_height}]]

# Positions snap to the placement grid, which is also on the manufacturing grid.
proc on_grid {value step} {
  expr {$::CORE_INSET + ceil(($value - $::CORE_INSET) / $step - 1e-6) * $step}
}

# The macros' M4 and M5 pins lie on the kit's 48 nm tracks from their own
# origin, so each origin is moved up the placement grid to a multiple of the
# track pitch. The router finds no access to pins off track.
proc on_track {value step} {
  set nm [expr {round($value * 1000)}]
  while {$nm % round($::TRACK_PITCH * 1000)} {
    incr nm [expr {round($step * 1000)}]
  }
  expr {$nm / 1000.0}
}

# LINE-BUFFER MACROS
# Each line buffer's two parities form a pair: even mirrored on the west, odd
# upright on the east, pin edges facing the shared channel with their flops.
set sram_top [expr {$die_height - $EDGE_MARGIN}]
set sram_y [on_track [expr {[on_grid [expr {$sram_top - $sram_height}] $row_height] - $row_height}] $row_height]
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {lb(\d)_(even|odd)} $name -> buffer parity]} {
    error "line-buffer macro $name does not name its buffer and parity"
  }
  set x [expr {[on_grid $EDGE_MARGIN $site_width] + $buffer * $pair_width}]
  set orientation MY
  if {$parity eq "odd"} {
    set x [expr {$x + $odd_offset}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
}

# TILES
# Tile t sits in row t / 3 and column t % 3, row 0 at the south. Odd rows are
# mirrored so that each pair of rows turns its column pins to one channel.
# The array stands against the collector band and midway up the die, so
# that the middle channel meets the refined-out pins.
set tiles_x [on_track [on_grid [expr {$die_width - $EDGE_MARGIN - $COLLECTOR_BAND - $tiles_width}] $site_width] $site_width]
set tiles_y [on_track [on_grid [expr {($die_height - $tiles_height) / 2}] $row_height] $row_height]
foreach inst $tiles {
  set name [$inst getName]
  if {![regexp {(\d+)\D*$} $name -> index]} {
    error "tile $name carries no index"
  }
  set row [expr {$index / 3}]
  set column [expr {$index % 3}]
  set x [expr {$tiles_x + $column * $column_pitch}]
  set y [expr {$tiles_y + $row * $row_pitch}]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  set row_y($row) $y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

foreach inst [concat $srams $tiles] {
  $inst setPlacementStatus FIRM
}

# PINS
# The port pins of each side stand close together, so that their port flops
# do too and share a few leaves of the clock tree: spread over the whole west
# edge, the flow-in flops' clock arrivals spread by 40 ps, and the port
# paths' hold and setup windows with them. Every signal pin stands where
# release 1.1 has it, from a table that its generator reads off that
# release's routed top, and the regions below follow the same spans.
set middle [expr {$die_height / 2}]
set west_middle [expr {($EDGE_MARGIN + 20 + $sram_y - 5) / 2}]
source $PIN_TABLE

# REGIONS
# Each broadcast copy is held to the channel that its six tiles face, the
# input stage to its pins, the collector to the east band by its pins and the ring to the
# south edge. The middle channel carries results only, so it is kept free of
# logic that would crowd its wires.
proc box_dbu {x0 y0 x1 y1} {
  lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }
}
set tiles_end [expr {$tiles_x + $tiles_width}]
foreach {channel below above} {a 0 1 b 1 2 c 2 3} {
 set channel_$channel [list [expr {$row_y($below) + $tile_height}] $row_y($above)]
}
set core_top [expr {$die_height - $CORE_INSET}]
set core_right [expr {$die_width - $CORE_INSET}]
set region_boxes [dict create \
  upper_channel [list [expr {$tiles_x - $BROADCAST_GAP / 2}] [lindex $channel_a 0] $tiles_end [lindex $channel_a 1]] \
  lower_channel [list [expr {$tiles_x - $BROADCAST_GAP / 2}] [lindex $channel_c 0] $tiles_end [lindex $channel_c 1]] \
  input_stage   [list $CORE_INSET [expr {$west_middle - $PORT_PIN_SPAN / 2 - 10}] \
                  [expr {$CORE_INSET + $INPUT_STAGE_WIDTH}] [expr {$west_middle + $PORT_PIN_SPAN / 2 + 10}]] \
  collector     [list [expr {$tiles_end + 1}] [expr {$middle - $PORT_PIN_SPAN / 2 - 10}] \
                  $core_right [expr {$middle + $PORT_PIN_SPAN / 2 + 10}]] \
  ring          [list $EDGE_MARGIN $CORE_INSET [expr {$EDGE_MARGIN + $band_width}] [expr {$CORE_INSET + $RING_HEIGHT}]]]
dict for {name patterns} $PLACE_REGIONS {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[box_dbu {*}[dict get $region_boxes $name]]
  $region setRegionType INCLUSIVE
  odb::dbGroup_create $region $name
}
set blockage [odb::dbBlockage_create $block {*}[box_dbu $tiles_x [lindex $channel_b 0] $tiles_end [lindex $channel_b 1]]]
$blockage setSoft

# NORTH STRIP
# The rows between the macro row and the north edge reach the supply only
# through the M5 straps that come down past the macros' tops, and the drop
# analysis found its worst VSS point in them. They start east of the macro
# row instead, so no cell stands there.
set strip_bottom [ord::microns_to_dbu [expr {$sram_y + $sram_height}]]
set strip_end [ord::microns_to_dbu [on_grid [expr {$EDGE_MARGIN + $band_width + $MACRO_HALO}] $site_width]]
set site_dbu [ord::microns_to_dbu $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_bottom || [$box xMin] >= $strip_end} continue
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set y [$box yMin]
  set x_max [$box xMax]
  odb::dbRow_destroy $row
  set sites [expr {($x_max - $strip_end) / $site_dbu}]
  odb::dbRow_create $block $name $site $strip_end $y $orientation HORIZONTAL $sites $site_dbu
}

# ROWS AND TAPS
# The rows of the 12 um columns between tiles stay, each with a tap at both
# ends, so that buffers can stand at the tiles' result and scan pins.
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# REPORT
report_design_area
write_db $BUILD_DIR/2_floorplan.odb
