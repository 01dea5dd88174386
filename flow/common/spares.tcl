source flow/common/spare_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS AND WHAT STANDS IN THEM
# Each row segment keeps the intervals taken by fixed cells (taps, macros and
# spares placed before), in database units. Placed logic is legalized
# around the spares later.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

array set taken {}
proc take {y x0 x1} {
  global taken
  lappend taken($y) [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}

proc is_free {y x0 x1} {
  global taken
  if {![info exists taken($y)]} { return 1 }
  foreach interval $taken($y) {
    lassign $interval start end
    if {$x0 < $end && $x1 > $start} { return 0 }
  }
  return 1
}

# The free place nearest to a point for a line of cells of a width, as
# segment index and x, by a search over every row segment.
proc nearest_free {x y width} {
  global segments site_width
  set best ""
  set best_distance 1e18
  set index 0
  foreach segment $segments {
    lassign $segment row x_min x_max y_min y_max orient
    set dy [expr {abs($y_min + ($y_max - $y_min) / 2 - $y)}]
    if {$dy >= $best_distance || $x_max - $x_min < $width} { incr index; continue }
    set start [expr {$x - $width / 2}]
    set start [expr {$x_min + round(double($start - $x_min) / $site_width) * $site_width}]
    set start [expr {min(max($start, $x_min), $x_max - $width)}]
    # Walk outward from the point one site at a time.
    for {set step 0} {$step * $site_width < $best_distance - $dy} {incr step} {
      if {$start - $step * $site_width < $x_min && $start + $step * $site_width + $width > $x_max} break
      foreach candidate [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
        if {$candidate < $x_min || $candidate + $width > $x_max} continue
        if {[is_free $y_min $candidate [expr {$candidate + $width}]]} {
          set distance [expr {$dy + abs($candidate + $width / 2 - $x)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $index $candidate]
          }
        }
      }
      if {$best ne "" && [lindex $best 0] == $index} break
    }
    incr index
  }
  return $best
}

# GROUPS
# Every group is cut into lines of cells no wider than SPARE_LINE_WIDTH,
# stacked from the row nearest its site. The inputs of each group's cells are
# tied low by the group's own tie cells, the outputs stay open, and the
# cells are fixed before global placement, so the logic places around them.
set members [spare_members $SPARE_SETS]

set line_limit [expr {round($SPARE_LINE_WIDTH * $dbu)}]
set placed_groups 0
set spare_cells 0
foreach site $spare_sites {
  lassign $site group x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set instances {}
  foreach {suffix master_name} $members {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
    lappend instances $inst
  }

  # Lines of cells
  set lines {}
  set line {}
  set line_width 0
  foreach inst $instances {
    set width [[$inst getMaster] getWidth]
    if {$line_width + $width > $line_limit && [llength $line]} {
      lappend lines [list $line $line_width]
      set line {}
      set line_width 0
    }
    lappend line $inst
    incr line_width $width
  }
  lappend lines [list $line $line_width]

  set line_index 0
  foreach entry $lines {
    lassign $entry line width
    set line_y [expr {$y + ($line_index - [llength $lines] / 2) * $row_height}]
    set spot [nearest_free $x $line_y $width]
    if {$spot eq ""} { error "spares: no free row for group $group near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
    lassign $spot segment_index start
    lassign [lindex $segments $segment_index] row x_min x_max y_min y_max orient
    set cursor $start
    foreach inst $line {
      $inst setOrient $orient
      $inst setLocation $cursor $y_min
      $inst setPlacementStatus FIRM
      incr cursor [[$inst getMaster] getWidth]
    }
    take $y_min $start $cursor
    incr line_index
  }

  # Ties
  set tie_nets {}
  foreach inst $instances {
    if {![string match $SPARE_TIE [[$inst getMaster] getName]]} continue
    set net [odb::dbNet_create $block "[$inst getName]_low"]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial]} { $iterm connect $net }
    }
    lappend tie_nets $net
  }
  set pin_index 0
  foreach inst $instances {
    if {[string match $SPARE_TIE [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      $iterm connect [lindex $tie_nets [expr {$pin_index / $SPARE_PINS_PER_TIE}]]
      incr pin_index
    }
  }

  # A spare flop under do-not-touch stops the clock tree builder, so only
  # the other cells and the tie nets get it.
  foreach net $tie_nets { $net setDoNotTouch 1 }
  foreach inst $instances {
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  incr placed_groups
  incr spare_cells [llength $instances]
}
global_connect

set area [expr {$placed_groups * [spare_group_area $SPARE_SETS]}]
puts [format "spares: %d groups of %d sets, %d cells, %.1f um2" $placed_groups $SPARE_SETS $spare_cells $area]
