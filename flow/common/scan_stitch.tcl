set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc is_buffer {inst} {
  set cell [get_lib_cells [[$inst getMaster] getName]]
  return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

# The port, or the outermost net, from which a clock pin is driven, through
# buffers, inverters and clock gates.
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} { return $clock_sources($net) }
  set source [$net getName]
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
        break
      }
    }
  }
  set clock_sources($net) $source
  return $source
}

proc output_net {inst} {
  global block
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm isSpecial]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $iterm connect $net
    }
    return $net
  }
  error "scan stitch: [$inst getName] has no output"
}

# FLOPS AND THEIR CLOCKS
set scan_masters [dict values [dict create {*}$SCAN_FLOPS]]
set flops {}
# Spare flops have their clock, data and scan pins tied, so they stay off
# every chain.
foreach inst [$block getInsts] {
  if {![regexp {^([^_]+)_} [[$inst getMaster] getName] -> base] || $base ni $scan_masters} continue
  if {[string match $SPARE_PATTERN [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst $x $y $clock]
}
set total [llength $flops]

# CHAINS BY LOCATION
# The flops are cut into bands of equal count from south to north, one band
# a chain. Inside a band each clock's flops are taken together, in lanes
# that run east and back west, so that every chain starts and ends by the
# scan pins on the west edge.
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set by_height [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set first [expr {$chain * $total / $SCAN_CHAINS}]
  set last [expr {($chain + 1) * $total / $SCAN_CHAINS - 1}]
  set band [lrange $by_height $first $last]
  set bottom [lindex $band 0 2]
  set height [expr {max([lindex $band end 2] - $bottom, 0.27)}]
  set spacing [expr {sqrt($core_width * $height / max([llength $band], 1))}]
  set lanes [expr {2 * max(1, round($height / (4 * $spacing)))}]

  set order {}
  set clocks {}
  foreach flop $band { dict incr clocks [lindex $flop 3] }
  foreach clock [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $clocks] { set name }] {
    set ranked {}
    foreach flop $band {
      if {[lindex $flop 3] ne $clock} continue
      lassign $flop inst x y
      set lane [expr {min($lanes - 1, int(($y - $bottom) / $height * $lanes))}]
      set along [expr {$lane % 2 ? -$x : $x}]
      lappend ranked [list $lane $along $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
      lappend order [lindex $item 2]
    }
  }
  lappend chains $order
}

# A chain must not end on the first stage of a synchronizer, so such a flop
# changes place with the nearest one before it that is not.
set reordered {}
foreach order $chains {
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    set name [[lindex $order $index 0] getName]
    set first_stage 0
    foreach pattern $SYNC_FIRST_STAGES {
      if {[string match $pattern $name]} { set first_stage 1 }
    }
    if {!$first_stage} break
  }
  set end [llength $order]
  incr end -1
  if {$index != $end} {
    set moved [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $moved]
  }
  lappend reordered $order
}
set chains $reordered

# STITCH
# A scan output tied low through buffers starts its chain at the scan input.
# One driven by logic (the top's ports behind the tiles' chains) keeps that
# driver as the chain's head, and the port moves to the last flop.
set latch_master [$db findMaster $LOCKUP_LATCH]
set lockups 0
set report {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set order [lindex $chains $chain]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set tail_net [$output getNet]

  set removable {}
  set net $tail_net
  set tied 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { set tied 1; break }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} { set tied 1; break }
    if {![is_buffer $inst] || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} break
    lappend removable $inst
    set net [[$inst findITerm A] getNet]
  }

  $output disconnect
  if {$tied} {
    set head [$input getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "scan_in_$chain"]
      $input connect $head
    }
    foreach inst $removable { odb::dbInst_destroy $inst }
  } else {
    # The net keeps the port's name after the port moves, which would give
    # the port two drivers in a written netlist.
    set head $tail_net
    $head rename "scan_head_$chain"
  }

  set previous ""
  set length 0.0
  set chain_lockups 0
  foreach flop $order {
    lassign $flop inst x y clock
    set si [$inst findITerm SI]
    if {$previous eq ""} {
      $si connect $head
    } else {
      lassign $previous previous_inst previous_x previous_y previous_clock
      set data [output_net $previous_inst]
      if {$clock ne $previous_clock} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_lockups"]
        [$latch findITerm D] connect $data
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set data [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
        [$latch findITerm Q] connect $data
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        incr chain_lockups
      }
      $si connect $data
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $flop
  }
  $output connect [output_net [lindex $previous 0]]
  incr lockups $chain_lockups
  lappend report [format "chain %d: %d flops, %d lockup latches, %.0f um between flops, ends at %s" \
    $chain [llength $order] $chain_lockups $length [[lindex $previous 0] getName]]
}

# Tie cells and nets left without loads go, but for those that a metal
# change may connect.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set kept 0
  foreach pattern [concat [list $SPARE_PATTERN] $KEEP_TIE_CELLS] {
    if {[string match $pattern [$inst getName]]} { set kept 1 }
  }
  if {$kept} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm isSpecial]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    break
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

set channel [open $reports/scan_chains.txt w]
foreach line $report {
  puts $line
  puts $channel $line
}
close $channel
puts "scan stitch: $total flops in $SCAN_CHAINS chains, $lockups lockup latches"
