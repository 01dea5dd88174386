source flow/common/corners.tcl
set db [ord::get_db]
set start_db $::env(ECO_START)
read_db $start_db
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $DONT_USE $HOLD_DONT_USE]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# TIMING BY MODE
# Both modes at SS and FF, from a SPEF file, as the release's final stage
# reads them. The flow times scan paths with the functional clock and a
# free scan enable, so that stays the state between reports.
proc timing_lines {label spef} {
  read_spef $spef
  set lines {}
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc constraints/wmf_top.sdc
    lappend lines [format "%s %s: setup %.1f ps at SS, %.1f ps at FF; hold %.1f ps at SS, %.1f ps at FF" \
      $label $mode [worst_slack -max -scene SS] [worst_slack -max -scene FF] \
      [worst_slack -min -scene SS] [worst_slack -min -scene FF]]
  }
  unset ::SIGNOFF_MODE
  read_constraints_again
  return $lines
}
set timing_before [timing_lines before [file rootname $start_db].spef]
foreach line $timing_before { puts $line }

# START STATE
# Every released cell's master, place and status, to count what the stage
# changes and to lock them while the new cells are placed.
remove_fillers
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set released_nets [lmap net [$block getNets] { $net getName }]

# NET QUERIES
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_plain_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

# A net and the nets behind the buffers that it feeds carry the same
# value. Nets that reach a port are left out, so that no port path gains
# a load.
proc equivalent_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {![llength [$current getBTerms]]} { lappend nets $current }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_plain_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
  return $nets
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [location_of $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc released_output {name pin} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: no released cell $name" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
  return $net
}

proc patch_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# A released source reaches new cells through a buffer of its own placed
# beside the net's driver, so that neither the new gates nor their wire
# load a released path. The net is the one of the source's buffer tree
# nearest to the new cells.
proc tap {name pin x y} {
  global block taps db widened_nets new_cells tap_places
  set net [nearest_net [equivalent_nets [released_output $name $pin]] $x $y]
  if {$net eq ""} { error "eco: no net for $name/$pin" }
  if {[dict exists $taps [$net getName]]} { return [dict get $taps [$net getName]] }
  set index [dict size $taps]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_tap_$index]
  lappend new_cells $buffer
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block eco_tap_${index}_y]
  [$buffer findITerm Y] connect $out
  dict set tap_places $buffer [location_of [driver_of $net]]
  dict set taps [$net getName] $out
  lappend widened_nets [$net getName]
  return $out
}
set taps {}
set tap_places {}
set widened_nets {}

# NEW CELLS
# The cone file lists the new registers and the cells of their fan-in
# cones as synthesis built them from the changed RTL, with each pin's net
# as new, as the output of a released cell, or as a port. New registers
# are created as their scan twins, as the release's scan swap made them.
source $build/cone_patch.tcl

# The database keeps a bus bit's brackets escaped in a cell's name, as the
# netlist reader wrote them, and so must every new name, or the DEF and
# netlist written from it name the cell as a bus.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
set eco_new_registers [lmap name $eco_new_registers { db_name $name }]
set eco_widened_registers [lmap name $eco_widened_registers { db_name $name }]
set eco_cells [lmap entry $eco_cells { lreplace $entry 0 0 [db_name [lindex $entry 0]] }]
set twins [dict create {*}$SCAN_FLOPS]
set new_cells {}
set later {}
foreach entry $eco_cells {
  lassign $entry name master pins
  if {$name in $eco_new_registers} {
    regexp {^([^_]+)_(.*)$} $master -> base suffix
    set master [dict get $twins $base]_$suffix
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
  lappend new_cells $inst
  foreach {pin reference} $pins {
    set kind [lindex $reference 0]
    switch $kind {
      net   { [$inst findITerm $pin] connect [patch_net [lindex $reference 1]] }
      port  { [$inst findITerm $pin] connect [[$block findBTerm [lindex $reference 1]] getNet] }
      from  -
      clock { lappend later [list $inst $pin $reference] }
      default { error "eco: unknown reference $reference" }
    }
  }
}

proc centre_of {pattern} {
  global block
  set sx 0.0; set sy 0.0; set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr count
  }
  list [expr {$sx / $count}] [expr {$sy / $count}]
}

# READ DATA TERMS
# The old read multiplexer gives 0 at 0x0C and 0x0D, so each read data bit
# takes its old input ORed with the snapshot bit that those addresses
# select. No released cell is removed. The address and range flag flops
# give their inverted outputs (QN), as every flop of the kit does.
proc new_cell {master name connections} {
  global db block new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  return $inst
}
lassign [centre_of {u_regs.*}] regs_x regs_y
proc address_n {bit} {
  global regs_x regs_y
  tap "u_ring.core_command\[[expr {16 + $bit}]\]\$_DFFE_PP_" QN $regs_x $regs_y
}
set range_n [tap {u_regs.range_selected$_DFF_P_} QN $regs_x $regs_y]

new_cell AND4x1_ASAP7_75t_R eco_read_upper_zero [list A [address_n 7] B [address_n 6] C [address_n 5] D [address_n 4] \
  Y [patch_net eco_read_upper_zero_y]]
new_cell NOR2xp33_ASAP7_75t_R eco_read_bits_3_2 [list A [address_n 3] B [address_n 2] Y [patch_net eco_read_bits_3_2_y]]
new_cell AND4x1_ASAP7_75t_R eco_read_select [list A [patch_net eco_read_upper_zero_y] B [patch_net eco_read_bits_3_2_y] \
  C [address_n 1] D $range_n Y [patch_net eco_read_select_y]]
new_cell INVx1_ASAP7_75t_R eco_read_bit_0 [list A [address_n 0] Y [patch_net eco_read_bit_0_y]]
new_cell NAND2xp33_ASAP7_75t_R eco_read_low_n [list A [patch_net eco_read_select_y] B [address_n 0] Y [patch_net eco_read_low_n_y]]
new_cell NAND2xp33_ASAP7_75t_R eco_read_high_n [list A [patch_net eco_read_select_y] B [patch_net eco_read_bit_0_y] \
  Y [patch_net eco_read_high_n_y]]

set widened_bits 0
foreach register $eco_widened_registers {
  if {![regexp {read_data\\?\[(\d+)\\?\]} $register -> bit]} { error "eco: $register is no read data bit" }
  set low [[[$block findInst [db_name "u_regs.out_stalls_snapshot\[$bit\]\$_DFF_P_"]] findITerm QN] getNet]
  set high [[[$block findInst [db_name "u_regs.out_stalls_snapshot\[[expr {$bit + 16}]\]\$_DFF_P_"]] findITerm QN] getNet]
  new_cell OAI22xp33_ASAP7_75t_R eco_read_term_$bit [list A1 [patch_net eco_read_low_n_y] A2 $low \
    B1 [patch_net eco_read_high_n_y] B2 $high Y [patch_net eco_read_term_${bit}_y]]
  set data_pin [[$block findInst $register] findITerm D]
  set old [$data_pin getNet]
  $data_pin disconnect
  new_cell OR2x2_ASAP7_75t_R eco_read_or_$bit [list A $old B [patch_net eco_read_term_${bit}_y] Y [patch_net eco_read_data_$bit]]
  $data_pin connect [patch_net eco_read_data_$bit]
  lappend widened_nets [$old getName]
  incr widened_bits
}
if {$widened_bits != 16} { error "eco: $widened_bits read data bits widened, 16 expected" }

# PLACES
# Each new cell goes to the mean place of the pins it connects, found by
# a few rounds of averaging from the register block's centre, with the
# released pins fixed. The sources still to connect count at their
# released driver.
set fixed_points {}
foreach inst $new_cells {
  dict set place $inst [list $regs_x $regs_y]
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [lsearch -exact $new_cells $other_inst] >= 0} continue
      if {[[$other_inst getMaster] isBlock]} continue
      lappend points [location_of $other]
    }
  }
  foreach entry $later {
    lassign $entry owner pin reference
    if {$owner ne $inst || [lindex $reference 0] ne "from"} continue
    set driver [driver_of [released_output [lindex $reference 1] [lindex $reference 2]]]
    lappend points [location_of $driver]
  }
  dict set fixed_points $inst $points
}

# The counter and its event flop go beside the released PIXELS_OUT counter,
# where result_sent's buffer tree already reaches, and the snapshot flops by
# the register block on their gate's leaves. valid_delayed takes its input
# across the die with a full cycle to spare, and gives the event NAND a
# short input, so result_sent is the event's only late input. A cell joins
# the group of the first new register whose input cone holds it, and is
# drawn to that group's anchor.
proc is_new_register {inst} {
  global eco_new_registers
  expr {[lsearch -exact $eco_new_registers [$inst getName]] >= 0}
}
set counter_anchor [centre_of {u_regs.u_pixels_out.*}]
set anchors [list {u_collect.*} $counter_anchor {u_regs.u_out_stalls.*} $counter_anchor * [list $regs_x $regs_y]]
set group {}
foreach register [concat [lsearch -all -inline -glob $eco_new_registers {u_collect.*}] \
                         [lsearch -all -inline -glob $eco_new_registers {u_regs.u_out_stalls.*}] $eco_new_registers] {
  set inst [$block findInst $register]
  if {[dict exists $group $inst]} continue
  foreach {pattern anchor} $anchors {
    if {[string match $pattern $register]} break
  }
  dict set group $inst $anchor
  set queue [list [[$inst findITerm D] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set cell [$driver getInst]
    if {[lsearch -exact $new_cells $cell] < 0 || [is_new_register $cell] || [dict exists $group $cell]} continue
    dict set group $cell $anchor
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
    }
  }
}
set ANCHOR_WEIGHT 4
dict for {inst anchor} $group {
  dict set place $inst $anchor
  dict set fixed_points $inst [concat [dict get $fixed_points $inst] [lrepeat $ANCHOR_WEIGHT $anchor]]
}

dict for {buffer point} $tap_places { dict set place $buffer $point }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $tap_places $inst]} continue
    set points [dict get $fixed_points $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $place $other_inst]} {
          lappend points [dict get $place $other_inst]
        }
      }
    }
    if {![llength $points]} continue
    set sx 0.0; set sy 0.0
    foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
    dict set place $inst [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}

# SOURCES
# A released source feeds a new cell from the nearest net that carries
# its value, a buffer of its tree where it has one.
foreach entry $later {
  lassign $entry inst pin reference
  if {[lindex $reference 0] ne "from"} continue
  lassign [dict get $place $inst] x y
  [$inst findITerm $pin] connect [tap [lindex $reference 1] [lindex $reference 2] $x $y]
}
dict for {buffer point} $tap_places {
  if {![dict exists $place $buffer]} { dict set place $buffer $point }
}

# CLOCK LEAVES
# Each leaf net of the released tree is classed by what drives it through
# buffers: the clock port, or a clock gate. A new register takes the
# nearest leaf of its own class, so that a counter flop is never put
# behind a gate, and a snapshot flop only behind the snapshot gate. Each
# leaf takes at most LEAF_ADDED new registers, to keep its delay.
set LEAF_ADDED 6
proc leaf_class {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set driver [driver_of $net]
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [list gate [$inst getName]] }
    if {![regexp {^(BUF|CLKBUF|HB)} $master]} { return [list other $master] }
    set net [[$inst findITerm A] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [lsearch -exact $new_cells $inst] >= 0} continue
  if {![string match *DF* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  dict set leaves [$net getName] [leaf_class $net]
}
set added_to_leaf {}
set leaf_report {}
foreach entry $later {
  lassign $entry inst pin reference
  if {[lindex $reference 0] ne "clock"} continue
  if {[lindex $reference 1] eq "port"} {
    set want [list port [lindex $reference 2]]
  } else {
    set want [list gate [lindex $reference 1]]
  }
  lassign [dict get $place $inst] x y
  set candidates {}
  dict for {name class} $leaves {
    if {$class ne $want} continue
    if {[dict exists $added_to_leaf $name] && [dict get $added_to_leaf $name] >= $LEAF_ADDED} continue
    lappend candidates [$block findNet $name]
  }
  set leaf [nearest_net $candidates $x $y]
  if {$leaf eq ""} { error "eco: no clock leaf of class $want for [$inst getName]" }
  [$inst findITerm $pin] connect $leaf
  dict incr added_to_leaf [$leaf getName]
  dict lappend leaf_report $want [$leaf getName]
}
dict for {class names} $leaf_report {
  puts "clock leaves for [lindex $class 1]: [llength $names] new registers on [llength [lsort -unique $names]] leaves"
}
lappend widened_nets {*}[dict keys $added_to_leaf]

# SCAN ENABLE
set enable_nets [equivalent_nets [[$block findBTerm $SCAN_ENABLE] getNet]]
foreach register $eco_new_registers {
  set inst [$block findInst $register]
  lassign [dict get $place $inst] x y
  set net [nearest_net $enable_nets $x $y]
  [$inst findITerm SE] connect $net
  lappend widened_nets [$net getName]
}

# SCAN CHAIN
# The new registers go into one of the chains that run on clk alone, ahead
# of that chain's flop nearest to them. Chain 0 ends in the ring's shifter
# on ring_clk, behind a lockup latch, and a clk flop after it would see its
# data change inside the hold window. The new registers are taken nearest
# first from the cut, so the chain leaves and rejoins the old order within a
# few microns.
# The next cell of a chain from a net: a scan flop, a buffer, a lockup latch
# or a tile's chain, and the pin where the chain goes on.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { return [list flop [$inst findITerm QN]] }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list block [$inst findITerm [string map {scan_in scan_out} $pin]]]
    }
    if {[is_plain_buffer $inst] || [string match DLL* [[$inst getMaster] getName]]} {
      return [list step [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]]
    }
  }
  return {}
}
proc chain_flops {chain} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set load [scan_load $net]
    if {![llength $load]} break
    lassign $load kind output
    if {$kind eq "flop"} { lappend flops [$output getInst] }
    set net [$output getNet]
  }
  return $flops
}
set sx 0.0; set sy 0.0
foreach register $eco_new_registers {
  lassign [dict get $place [$block findInst $register]] x y
  set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
}
set new_x [expr {$sx / [llength $eco_new_registers]}]
set new_y [expr {$sy / [llength $eco_new_registers]}]
set SCAN_CHAINS_ON_CLK {1 2 3}
set cut ""
foreach chain $SCAN_CHAINS_ON_CLK {
  foreach inst [chain_flops $chain] {
    if {[lindex [leaf_class [[$inst findITerm CLK] getNet]] 0] ni {port gate}} {
      error "eco: chain $chain holds [$inst getName], which clk does not clock"
    }
    lassign [location_of [$inst findITerm SI]] x y
    set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
    if {$cut eq "" || $distance < $cut_distance} {
      set cut $inst
      set cut_distance $distance
      set cut_chain $chain
    }
  }
}
set order {}
set remaining [lmap name $eco_new_registers { $block findInst $name }]
lassign [location_of [$cut findITerm SI]] x y
while {[llength $remaining]} {
  set best ""
  foreach inst $remaining {
    lassign [dict get $place $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  lappend order $best
  set remaining [lsearch -all -inline -exact -not $remaining $best]
  lassign [dict get $place $best] x y
}
set order [lreverse $order]
set cut_pin [$cut findITerm SI]
set previous [$cut_pin getNet]
$cut_pin disconnect
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$cut_pin connect $previous
lappend widened_nets [[[[lindex $order 0] findITerm SI] getNet] getName]
puts [format "scan: %d new registers in chain %d, ahead of %s" [llength $order] $cut_chain [$cut getName]]

# PLACEMENT
# Released cells stay locked from here to the end of the stage, so only the
# new cells and the repair's cells are legalized into free sites, and no
# repair shifts a released neighbour to make room.
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
proc lock_released {lock} {
  global block released
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} continue
    if {$lock} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [lindex [dict get $released $name] 2]
    }
  }
}
global_connect
global_route -start_incremental
lock_released 1
detailed_placement
puts "new cells: [llength $new_cells]"

# REPAIR OF THE TOUCHED PATHS
# Released cells and the nets that the change did not touch are kept from
# the repair, so it sizes and buffers only the new cells and their nets.
# The first round times the new nets by placement, a second one, where
# needed, by extraction of the routed wiring. The margins are those of the
# release's stage on the routed top, for the same offsets between the
# flow's extraction and the sign-off's.
set SETUP_MARGIN 5
set HOLD_MARGIN 1.5
set touched [lsort -unique $widened_nets]
proc keep_released {keep} {
  global block released touched
  foreach name [dict keys $released] { [$block findInst $name] setDoNotTouch $keep }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[string match eco_* $name] || $name in $touched} continue
    $net setDoNotTouch $keep
  }
}
proc route_changes {label} {
  global block touched reports SIGNAL_LAYERS
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_${label}_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] -top_routing_layer [lindex $SIGNAL_LAYERS 1]
}
proc extract_for_timing {} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/9_eco_timing.spef
  read_spef $build/9_eco_timing.spef
  read_constraints_again
}

keep_released 1
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin $SETUP_MARGIN
keep_released 0
detailed_placement
route_changes placed
extract_for_timing
puts [format "routed: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -scene SS] [worst_slack -min -scene FF]]

# SETUP ON RELEASED CELLS
# Where a changed path misses setup at SS, the released cell of largest
# delay on it takes the next lower threshold of the same footprint, which
# leaves its place, pins and wires as they are. One cell a path a round,
# until no path misses or no cell has a lower threshold left.
proc lower_threshold {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} { return ${stem}SL }
  return ""
}
set lowered {}
for {set round 0} {$round < 50} {incr round} {
  set changed 0
  foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set best ""
    set best_delay -1
    set previous_arrival ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
        set name [get_full_name [get_property $pin instance]]
        set inst [$block findInst $name]
        set delay [expr {$arrival - $previous_arrival}]
        if {$inst ne "NULL" && [dict exists $released $name] && ![string match clk* $name] && \
            [lower_threshold [[$inst getMaster] getName]] ne "" && $delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
      set previous_arrival $arrival
    }
    if {$best eq ""} continue
    set master [[$best getMaster] getName]
    $best swapMaster [$db findMaster [lower_threshold $master]]
    dict set lowered [$best getName] [[$best getMaster] getName]
    incr changed
  }
  if {!$changed} break
}
puts [format "released cells in a lower threshold: %d; setup %.1f ps at SS, hold %.1f ps at FF" \
  [dict size $lowered] [worst_slack -max -scene SS] [worst_slack -min -scene FF]]

# Rounds of repair on the extracted wiring, until the touched paths meet.
proc timing_met {} {
  expr {[worst_slack -max -scene SS] >= 0 && [worst_slack -min -scene FF] >= 0 && [worst_slack -min -scene SS] >= 0}
}
for {set round 1} {$round <= 4 && ![timing_met]} {incr round} {
  global_route -start_incremental
  keep_released 1
  repair_timing -setup -setup_margin $SETUP_MARGIN
  repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin $SETUP_MARGIN
  keep_released 0
  detailed_placement
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend touched [[$iterm getNet] getName] }
      }
    }
  }
  set touched [lsort -unique $touched]
  route_changes extracted_$round
  extract_for_timing
  puts [format "repair round %d: setup %.1f ps at SS, hold %.1f ps at FF" $round [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
}
set diodes [repair_antennas]
if {$diodes} {
  detailed_route -output_drc $reports/eco_antenna_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] -top_routing_layer [lindex $SIGNAL_LAYERS 1]
}

# A netlist can not hold a cell and a net of one name.
foreach inst $new_cells {
  if {[$block findNet [$inst getName]] ne "NULL"} { error "eco: cell [$inst getName] has the name of a net" }
}

# CHANGES
lock_released 0
set added 0; set moved 0; set resized 0; set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} { incr added; continue }
  lassign [dict get $released $name] master location
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "moved: $name from $location ($master) to [$inst getLocation] ([[$inst getMaster] getName])"
  }
}
dict for {name entry} $released {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set released_net_set {}
foreach name $released_nets { dict set released_net_set $name 1 }
set rerouted_released 0
foreach name $touched {
  if {[dict exists $released_net_set $name]} { incr rerouted_released }
}
set new_nets 0
foreach net [$block getNets] {
  if {![dict exists $released_net_set [$net getName]]} { incr new_nets }
}
set lines [list \
  "cells added $added, moved $moved, resized $resized, removed $removed" \
  "nets rerouted: $rerouted_released released nets with changed pins, $new_nets new nets"]
foreach line $lines { puts $line }
write_db $build/9_eco.odb

set channel [open $reports/eco_summary.txt w]
foreach line [concat $timing_before $lines] { puts $channel $line }
close $channel
puts [format "eco stage: %d s" [expr {[clock seconds] - $started}]]
