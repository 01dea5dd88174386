source flow/common/corners.tcl
load_stage 7_route
set_dont_use [concat $DONT_USE $HOLD_DONT_USE]
free_scan_enable
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ECO ON THE ROUTED DATABASE
# Timing here uses parasitics extracted from the detailed wiring. Hold
# repair at the tree and on global routes pads paths by estimates of the
# clock wires, and on the port paths some of that padding turns out more
# than hold needs once routed, and costs setup at SS. Global routes also
# give the clock nets less delay than their detailed wiring, so ends that
# met hold narrowly at global route can miss it now.
# Extracted values are timed from a SPEF file, as in the final stage.
proc extract_for_timing {} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_eco_timing.spef
  read_spef $build/7_eco_timing.spef
  read_constraints_again
}
extract_for_timing
proc timing_line {label} {
  format "%s: setup WNS %.1f ps at SS; hold WNS %.1f ps at FF, %.1f ps at SS" $label \
    [worst_slack -max -scene SS] [worst_slack -min -scene FF] [worst_slack -min -scene SS]
}
puts [timing_line before]

# PORT SKEW
# Sign-off allows a port register to lead the mean clock arrival at the
# registers by 5% of the period (33.35 ps). The tree builder gives the
# flow-in branch its asked lead only to within about 6 ps (30.7 ps at SS
# with 30 asked, 35.8 ps with 25 asked, by this extraction), and the
# sign-off's extraction read it 3.5 ps larger (34.2 ps, commit a2a8bab).
# Where a port flop leads by more than PORT_LEAD_LIMIT here, the leaf
# buffer that clocks it takes the RVT cell of the same footprint and pins,
# which adds delay at that leaf without new wiring. An RVT buffer grows
# more from FF to SS than the LVT and SLVT buffers that pad hold, so the
# flow-in paths also gain room between setup at SS and hold at FF. With a
# limit of 28 ps, nine of the eleven flow-in leaves were swapped and the
# sign-off read setup -1.1 ps on a flop of an unswapped leaf; with 22 ps
# all eleven are, and it read +1.5 ps setup, +4.2 ps hold and 29.5 ps of
# port skew.
set PORT_LEAD_LIMIT 22.0
source flow/wmf_top/clock_arrival.tcl
set port_pins [concat \
  [get_fanout -from [get_ports {flow_in_valid flow_in_data[*] refined_out_ready}] -endpoints_only] \
  [get_fanin -to [get_ports {flow_in_ready refined_out_valid refined_out_data[*]}] -startpoints_only]]
set port_flops [lsort -unique [lmap pin $port_pins { get_full_name [$pin instance] }]]
set register_pins {}
foreach pin [get_fanout -from [get_ports clk] -endpoints_only] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
    lappend register_pins [get_full_name $pin]
  }
}
proc port_leads {} {
  global register_pins port_flops block
  set sum 0.0
  foreach pin $register_pins { set sum [expr {$sum + [clock_arrival $pin SS]}] }
  set mean [expr {$sum / [llength $register_pins]}]
  set leads {}
  foreach name $port_flops {
    if {[[$block findInst $name] findITerm CLK] eq "NULL"} continue
    dict set leads $name [expr {$mean - [clock_arrival $name/CLK SS]}]
  }
  return $leads
}
set leads [port_leads]
set swapped {}
dict for {name lead} $leads {
  if {$lead <= $PORT_LEAD_LIMIT} continue
  set net [[[$block findInst $name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set leaf [$iterm getInst]
    set master [[$leaf getMaster] getName]
    if {[regexp {^(BUF.*_ASAP7_75t_)L$} $master -> stem] && [$leaf getName] ni $swapped} {
      $leaf swapMaster [[ord::get_db] findMaster ${stem}R]
      lappend swapped [$leaf getName]
    }
  }
}
set before [tcl::mathfunc::max {*}[dict values $leads]]
set after [tcl::mathfunc::max {*}[dict values [port_leads]]]
puts [format "port skew: largest lead %.1f ps at SS, %.1f ps after %d leaves in RVT" $before $after [llength $swapped]]

# FLOW-IN PORT FLOPS
# The flow-in ends leave only a few ps between setup at SS and hold at FF,
# and the sign-off's extraction reads the mean clock arrival, which their
# budget counts from, some 9 ps later than this stage does. An SLVT flop
# of the same footprint and pins needs less setup time at SS for little
# more hold at FF: on the routed top of the development build the room
# between the two grew from 8.0 to 16.8 ps.
set flow_in_flops 0
foreach pin [get_fanout -from [get_ports {flow_in_valid flow_in_data[*]}] -endpoints_only] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || ![regexp {^(SDFH.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
  $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
  incr flow_in_flops
}
puts "flow-in port flops made SLVT: $flow_in_flops"
puts [timing_line "flow-in flops"]

# SURPLUS HOLD PADDING
# A buffer of hold repair (named hold*) on a path that misses setup goes if
# every path through it keeps the hold margin without its delay. Taken one
# at a time, worst setup first, with the slacks timed again after each.
# The sign-off's own extraction read the flow-in port paths 4.6 ps slower
# at SS and their hold 1.6 ps better at FF than this stage's extraction
# did (the routed top of commit a2a8bab), so setup keeps a margin here and
# hold a smaller one.
set SETUP_MARGIN 5
set HOLD_MARGIN 1.5
proc hold_surplus {name} {
  set out [get_pins $name/Y]
  set delay [expr {[get_property $out arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
  list [get_property $out slack_max] [expr {[get_property $out slack_min] - $delay}]
}
global_route -start_incremental
set removed {}
while 1 {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [$inst findITerm Y] eq "NULL"} continue
    lassign [hold_surplus $name] setup left
    if {$setup < 0 && $left > $HOLD_MARGIN} { lappend candidates [list $setup $name] }
  }
  set count [llength $removed]
  foreach entry [lsort -real -index 0 $candidates] {
    set name [lindex $entry 1]
    lassign [hold_surplus $name] setup left
    if {$setup >= 0 || $left <= $HOLD_MARGIN} continue
    set inst [$block findInst $name]
    set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
    set names [lmap net $nets { $net getName }]
    remove_buffers $name
    lappend removed $name
    # The net that remains has lost part of its wiring: it is routed again.
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  if {[llength $removed] == $count} break
}
global_route -end_incremental
puts "surplus hold buffers removed: [llength $removed]"
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] -top_routing_layer [lindex $SIGNAL_LAYERS 1]
extract_for_timing
puts [timing_line "surplus removed"]

# FLOW-IN PADS
# On the routed top of commit 0cfd67f the sign-off read the flow-in paths
# 2.2 ps slower at SS and 2.4 ps faster at FF than this stage, so they
# missed hold by 0.7 ps with setup at 0. An SLVT pad grows least from FF to
# SS, so the hold pads on these paths become SLVT, the hold repair below
# pads with SLVT buffers only, and hold keeps a larger margin from here on.
# With 4 ps the flow read hold +4.2 ps and setup +0.7 ps on these paths;
# 2.8 ps splits that room between the two offsets.
set flow_in_pads 0
foreach cell [get_fanout -from [get_ports {flow_in_valid flow_in_data[*]}] -only_cells -flat] {
  set name [get_full_name $cell]
  if {![string match hold* $name]} continue
  replace_cell $name BUFx2_ASAP7_75t_SL
  incr flow_in_pads
}
puts "flow-in hold pads made SLVT: $flow_in_pads"
set HOLD_MARGIN 2.8

# HOLD FIRST
# Ends that miss hold, or meet it by less than the margin, are padded even
# where that costs setup: a setup miss at SS lowers the clock of the slow
# parts, a hold miss fails every part. On the port paths the two checks
# leave little room between them, and the repair on routed wires below
# pads no end whose setup would break, so a hold miss could stay.
set SLOWER_BUFFERS {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set total [llength [$block getInsts]]
global_route -start_incremental
set_dont_use $SLOWER_BUFFERS
repair_timing -hold -hold_margin $HOLD_MARGIN -allow_setup_violations
unset_dont_use $SLOWER_BUFFERS
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_hold_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] -top_routing_layer [lindex $SIGNAL_LAYERS 1]
extract_for_timing
puts [timing_line "hold padded"]

# REPAIR
# Setup and limits, without breaking hold; routes and extracts again.
# The tiles' credit outputs run about 250 um to the window logic, through
# chains of slew buffers; the sign-off read the worst 3.8 ps slower than
# this stage, so the repair works at its top effort.
repair_effort top
repair_routed $SETUP_MARGIN $HOLD_MARGIN
repair_effort normal
puts "cells added in repair: [expr {[llength [$block getInsts]] - $total}]"

# REPORT
extract_for_timing
set report_stage 7_eco
source flow/common/report_timing.tcl
puts [timing_line after]

write_db $build/7_eco.odb
