set design $::env(DESIGN)
set build build/$design
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set def $build/5_place.def
if {[info exists ::env(CHECK_DEF)]} { set def $::env(CHECK_DEF) }
source flow/$design/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $VT_TAGS {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists MACRO_LEFS]} {
  foreach lef $MACRO_LEFS { read_lef $lef }
}
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
lassign $UTILIZATION_RANGE least most
if {$utilization < $least || $utilization > $most} {
  miss [format "utilization %.3f outside %.2f to %.2f" $utilization $least $most]
}

# ASPECT
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
if {$aspect > $MAX_ASPECT || $aspect < 1.0 / $MAX_ASPECT} {
  miss [format "aspect %.3f beyond %.2f" $aspect $MAX_ASPECT]
}

# MACROS: KEEP-OUTS AND ORIENTATION
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[info exists MACRO_ORIENTATIONS]} {
    set allowed {}
    foreach {pattern orientations} $MACRO_ORIENTATIONS {
      if {[string match $pattern $name]} { set allowed $orientations }
    }
    if {![llength $allowed]} {
      miss "$name has no orientation in MACRO_ORIENTATIONS"
    } elseif {[$macro getOrient] ni $allowed} {
      miss "$name is placed [$macro getOrient], not one of $allowed"
    }
  }
  set halo [expr {round($MACRO_HALO * $dbu)}]
  set xlo [expr {[$box xMin] - $halo}]
  set ylo [expr {[$box yMin] - $halo}]
  set xhi [expr {[$box xMax] + $halo}]
  set yhi [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $xlo && [$cell xMin] < $xhi && [$cell yMax] > $ylo && [$cell yMin] < $yhi} {
      miss "[$inst getName] lies within $MACRO_HALO um of $name"
      break
    }
  }
}

# CHANNELS BETWEEN TILES
# The gap from each tile to its nearest neighbour east and north that
# shares some of its rows or columns.
set widest_channel 0.0
if {[info exists MAX_TILE_CHANNEL]} {
  set tiles [lmap inst $macros { if {[[$inst getMaster] getName] ne $TILE_MASTER} continue; $inst getBBox }]
  if {[llength $tiles] < 2} { miss "[llength $tiles] tiles to measure channels between" }
  foreach box $tiles {
    set east {}
    set north {}
    foreach other $tiles {
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] >= [$box xMax]} {
        lappend east [microns [expr {[$other xMin] - [$box xMax]}]]
      }
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] >= [$box yMax]} {
        lappend north [microns [expr {[$other yMin] - [$box yMax]}]]
      }
    }
    foreach gaps [list $east $north] {
      if {![llength $gaps]} continue
      set gap [tcl::mathfunc::min {*}$gaps]
      set widest_channel [expr {max($widest_channel, $gap)}]
    }
  }
  if {$widest_channel > $MAX_TILE_CHANNEL + 1e-6} {
    miss [format "a channel between tiles is %.3f um wide, over %.1f um" $widest_channel $MAX_TILE_CHANNEL]
  }
}

# PIN SIDES
set tolerance [expr {round(0.1 * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set sides {}
  dict for {side patterns} $PIN_SIDES {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend sides $side }
    }
  }
  if {[llength $sides] != 1} {
    miss "$name is named on [llength $sides] sides in PIN_SIDES"
    continue
  }
  set side [lindex $sides 0]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    switch $side {
      north { set on [expr {[$die yMax] - [$box yMax] <= $tolerance}] }
      south { set on [expr {[$box yMin] - [$die yMin] <= $tolerance}] }
      east  { set on [expr {[$die xMax] - [$box xMax] <= $tolerance}] }
      west  { set on [expr {[$box xMin] - [$die xMin] <= $tolerance}] }
    }
    if {!$on} { miss "$name is not on the $side edge" }
  }
}

# ROUTING LAYERS
# Signal pins stay within the signal layers, supply pins on their own layer,
# and no supply shape goes above it.
set lowest [[$tech findLayer [lindex $SIGNAL_LAYERS 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $SIGNAL_LAYERS 1]] getRoutingLevel]
if {$highest > [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {
  miss "signal layers reach [lindex $SIGNAL_LAYERS 1], above $MAX_ROUTING_LAYER"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $SUPPLY_PIN_LAYER} {
          miss "supply pin [$bterm getName] on [$layer getName], not $SUPPLY_PIN_LAYER"
        }
      } elseif {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        miss "pin [$bterm getName] on [$layer getName], outside $SIGNAL_LAYERS"
      }
    }
  }
}
set supply_level [[$tech findLayer $SUPPLY_PIN_LAYER] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        miss "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its scan input through scan flops, lockup
# latches, buffers and the chains of hardened blocks to a scan output.
proc load_pins {net} {
  lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc next_step {net depth} {
  global LOCKUP_LATCH
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
  }
  foreach iterm [load_pins $net] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI"} { return [list flop $inst] }
    if {[[$inst getMaster] getName] eq $LOCKUP_LATCH && $pin eq "D"} { return [list latch $inst] }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { return [list block $iterm] }
  }
  if {$depth == 0} { return {} }
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    set signals [lmap mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
    if {[llength $signals] != 2} continue
    set out [output_net $inst]
    if {$out eq "NULL"} continue
    set step [next_step $out [expr {$depth - 1}]]
    if {[llength $step]} { return $step }
  }
  return {}
}

# The clock that reaches a cell's clock pin, through buffers, inverters and
# clock gates, named by its port.
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 60} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] ne "INPUT" || [$pin isSpecial]} continue
      set name [[$pin getMTerm] getName]
      if {$name eq "CLK" || $input eq ""} { set input $pin }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Along a chain, cells shift in this order of clocks, with a lockup latch at
# each change. A clk flop behind the ring_clk shifter would see that
# shifter's output change inside its hold window.
set clock_order {clk ring_clk}

proc cell_clock {kind object} {
  if {$kind eq "block"} { return [clock_of [[$object getInst] findITerm clk]] }
  foreach name {CLK clk} {
    set iterm [$object findITerm $name]
    if {$iterm ne "NULL"} { return [clock_of $iterm] }
  }
  return ""
}

set chained 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last ""
  set flops 0
  set shift_clock ""
  set latched 0
  while {1} {
    set step [next_step $net 12]
    if {![llength $step]} {
      miss "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      incr chains
      break
    }
    if {$kind eq "latch"} {
      set latched 1
    } else {
      set clock [cell_clock $kind $object]
      set name [expr {$kind eq "block" ? [[$object getInst] getName] : [$object getName]}]
      if {[lsearch -exact $clock_order $clock] < 0} {
        miss "chain $chain: $name has no known clock ([expr {$clock eq {} ? {none found} : $clock}])"
      } elseif {$shift_clock ne "" && $clock ne $shift_clock} {
        if {[lsearch -exact $clock_order $clock] < [lsearch -exact $clock_order $shift_clock]} {
          miss "chain $chain: $name on $clock follows cells on $shift_clock"
        } elseif {!$latched} {
          miss "chain $chain: $name on $clock follows cells on $shift_clock without a lockup latch"
        }
      }
      if {$clock ne "" && $clock ne $shift_clock} { lappend chain_clocks($chain) $clock }
      if {$clock ne ""} { set shift_clock $clock }
      set latched 0
    }
    if {$kind eq "block"} {
      set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[[$object getInst] findITerm $pin] getNet]
      continue
    }
    if {$kind eq "flop"} {
      incr flops
      set last $object
      if {[string match $SPARE_PATTERN [$object getName]]} { miss "spare [$object getName] is on chain $chain" }
    }
    set net [output_net $object]
    if {$flops > 100000} { miss "chain $chain loops"; break }
  }
  incr chained $flops
  if {$last ne ""} {
    foreach pattern $SYNC_FIRST_STAGES {
      if {[string match $pattern [$last getName]]} { miss "chain $chain ends on [$last getName]" }
    }
  }
}
if {$chains != $SCAN_CHAINS} {
  miss "$chains complete scan chains, $SCAN_CHAINS wanted"
}
# Spare flops stay off the chains.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  if {[string match $SPARE_PATTERN [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops are on a chain"
}

# RESULT
puts [format "check_floorplan %s: utilization %.3f, aspect %.3f, %d macros, widest tile channel %.2f um, %d chains with %d flops, %d spare flops" \
  $design $utilization $aspect [llength $macros] $widest_channel $chains $chained $spare_flops]
foreach chain [lsort -integer [array names chain_clocks]] {
  puts "chain $chain shifts on [join $chain_clocks($chain) {, then }]"
}
foreach text $misses { puts "MISS $text" }
if {[llength $misses]} {
  puts "check_floorplan $design: [llength $misses] misses"
  exit 1
}
puts "check_floorplan $design: passed"
exit 0
