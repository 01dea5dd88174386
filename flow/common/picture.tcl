set design $::env(DESIGN)
set build build/$design
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set stage $::env(STAGE)
source flow/$design/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $VT_TAGS {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists MACRO_LEFS]} {
  foreach lef $MACRO_LEFS { read_lef $lef }
}
read_def $build/$stage.def

# PICTURE
# Cells and pins only, as the supply straps would hide the placement. The
# image covers the die exactly, so that the spare groups can be framed on it
# afterwards from their boxes in pixels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width 800
set scale [expr {double($width) / [$die dx]}]
save_image -width $width -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$stage.png

# SPARE GROUPS
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[a-z]+[0-9]+$} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channel [open $build/$stage.spares.draw w]
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  set left [expr {round(($x0 - [$die xMin]) * $scale) - 3}]
  set right [expr {round(($x1 - [$die xMin]) * $scale) + 3}]
  set top [expr {round(([$die yMax] - $y1) * $scale) - 3}]
  set bottom [expr {round(([$die yMax] - $y0) * $scale) + 3}]
  puts $channel "rectangle $left,$top $right,$bottom"
}
close $channel
puts "picture: [dict size $boxes] spare groups framed"
