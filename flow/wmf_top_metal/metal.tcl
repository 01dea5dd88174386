source flow/common/corners.tcl

set start build/wmf_top/final.odb
if {[info exists ::env(METAL_START)]} { set start $::env(METAL_START) }
set change_file $::env(METAL_CHANGE)

# START DATABASE
# The start's own extraction gives the slack before the change. Extraction
# here would drop the router's patches from the base layers, so the start
# is never extracted in this session.
read_db $start
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Parasitics go to each corner on its own: read once for all corners, the
# fast corner's hold was 6 ps off the sign-off's.
proc read_parasitics {spef} {
  foreach timing_corner {SS FF} { read_spef -corner $timing_corner $spef }
  read_constraints_again
}

proc slack_line {label} {
  format "%s: setup WNS %.1f ps at SS, %.1f ps at FF; hold WNS %.1f ps at FF, %.1f ps at SS" $label \
    [worst_slack -max -scene SS] [worst_slack -max -scene FF] [worst_slack -min -scene FF] [worst_slack -min -scene SS]
}

read_parasitics [file rootname $start].spef
set summary [list [slack_line before]]
puts [lindex $summary end]

# BASE LAYERS AND WIRING BEFORE
# Fill is counted with the cells.
proc cell_state {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    lappend state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc wire_state {} {
  global block
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set data {}
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set state [$net getName] $data
  }
  return $state
}

set cells_before [cell_state]
set wires_before [wire_state]

# CHANGE FILE
# One operation a line, names as the netlist writes them:
#   move net NET from INSTANCE/PIN to INSTANCE/PIN
#   connect INSTANCE/PIN to net NET
proc find_pin {name} {
  global block
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} { error "metal: no instance for $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "metal: no pin $name" }
  return $iterm
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "metal: no net $name" }
  return $net
}

proc pin_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

proc is_tie_net {net} {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    incr drivers
  }
  return [expr {$drivers > 0 && ![llength [$net getBTerms]]}]
}

set operations {}
set channel [open $change_file]
set line_number 0
foreach line [split [read $channel] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^move\s+net\s+(\S+)\s+from\s+(\S+)\s+to\s+(\S+)$} $line -> net from to]} {
    lappend operations [list move $net $from $to]
  } elseif {[regexp {^connect\s+(\S+)\s+to\s+net\s+(\S+)$} $line -> pin net]} {
    lappend operations [list connect $net $pin]
  } else {
    error "metal: $change_file:$line_number: cannot read '$line'"
  }
}
close $channel
if {![llength $operations]} { error "metal: $change_file holds no operation" }

# EDITS
# Do-not-touch is lifted from the cells and nets of an edit for the edit
# and the route, and given back before the database is written, since the
# spares and their ties carry it.
set_routing_layers -signal [join $SIGNAL_LAYERS -] -clock [join $CLOCK_LAYERS -]
set_global_routing_layer_adjustment [join $SIGNAL_LAYERS -] 0.25
global_route -start_incremental

set touched {}
set untouchable {}
proc release {object} {
  global untouchable
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouchable $object
  }
}

foreach operation $operations {
  lassign $operation kind net_name first second
  set net [find_net $net_name]
  release $net
  if {$kind eq "move"} {
    set source [find_pin $first]
    set target [find_pin $second]
    if {[$source getNet] ne $net} { error "metal: $first is not on $net_name" }

    # The target's own net, a tie's stub or a tie net, goes to the source
    # pin, so that no pin is left open.
    set old [$target getNet]
    if {$old ne "NULL" && [pin_count $old] > 1 && ![is_tie_net $old]} {
      error "metal: $second is on [$old getName], which is neither a stub nor a tie net"
    }
    release [$source getInst]
    release [$target getInst]
    $source disconnect
    if {$old ne "NULL"} {
      release $old
      $target disconnect
      $source connect $old
      lappend touched $old
    }
    $target connect $net
    puts "metal: $net_name moved from $first to $second"
  } else {
    set pin [find_pin $first]
    set old [$pin getNet]
    if {$old ne "NULL" && ![is_tie_net $old]} {
      error "metal: $first is on [$old getName], which is no tie net"
    }
    release [$pin getInst]
    if {$old ne "NULL"} {
      release $old
      $pin disconnect
      lappend touched $old
    }
    $pin connect $net
    puts "metal: $first connected to $net_name"
  }
  lappend touched $net
}
set touched [lsort -unique $touched]

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. That net's wiring is taken up too and the route is
# run again.
set drc_report $reports/metal_drc.rpt
file delete $drc_report
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route -output_drc $drc_report -verbose 1 \
      -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] -top_routing_layer [lindex $SIGNAL_LAYERS 1]
  } message]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {DRT-1231\]? Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  set net [[find_pin $pin] getNet]
  puts "metal: DRT-1231 on $pin, net [$net getName] taken up and routed again"
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach object $untouchable { $object setDoNotTouch 1 }

# FIGURES
# Cells are compared by name, so that a renamed, added or removed cell
# counts too.
set cells_after [cell_state]
set added 0
set moved 0
set resized 0
set removed 0
if {$cells_before ne $cells_after} {
  set before [dict create {*}$cells_before]
  foreach {name state} $cells_after {
    if {![dict exists $before $name]} { incr added; continue }
    lassign [dict get $before $name] master location orient
    lassign $state new_master new_location new_orient
    if {$master ne $new_master} { incr resized }
    if {$location ne $new_location || $orient ne $new_orient} { incr moved }
    dict unset before $name
  }
  set removed [dict size $before]
}

set rerouted {}
set wires_after [wire_state]
dict for {name data} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $data} { lappend rerouted $name }
}

set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
set die_violations [router_violations $reports/metal_check_drc.rpt]

lappend summary \
  "operations [llength $operations]" \
  "cells added $added, moved $moved, resized $resized, removed $removed" \
  "nets touched [llength $touched]: [lmap net $touched { $net getName }]" \
  "nets rerouted [llength $rerouted]: [lrange $rerouted 0 19][expr {[llength $rerouted] > 20 ? { ...} : {}}]" \
  "router violations $violations in the route, $die_violations on the die"
foreach line [lrange $summary 1 end] { puts $line }

if {$added + $moved + $resized + $removed > 0} { error "metal: the base layers changed" }
if {$violations > 0 || ([string is integer $die_violations] && $die_violations > 0)} {
  error "metal: router violations, see $drc_report and $reports/metal_check_drc.rpt"
}

# FINAL DATABASE
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# SLACK AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_parasitics $build/final.spef
lappend summary [slack_line after]
puts [lindex $summary end]

set channel [open $reports/metal_summary.txt w]
puts $channel [join $summary \n]
close $channel
