source flow/common/corners.tcl
load_stage 5_place
set_dont_use [concat $DONT_USE $HOLD_DONT_USE]
free_scan_enable
set block [ord::get_db_block]

# PORT FLOPS
# Registers that take flow-in or refined_out_ready, or drive flow_in_ready
# or refined-out, by name and clock pin.
proc port_flops {pins} {
  global block
  set flops {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      dict set flops [$inst getName] [get_pins [$inst getName]/CLK]
    }
  }
  return $flops
}
set flow_in_flops [port_flops [concat \
  [get_fanout -from [get_ports {flow_in_valid flow_in_data[*]}] -endpoints_only] \
  [get_fanin -to [get_ports flow_in_ready] -startpoints_only]]]
set refined_out_flops [port_flops [concat \
  [get_fanout -from [get_ports refined_out_ready] -endpoints_only] \
  [get_fanin -to [get_ports {refined_out_valid refined_out_data[*]}] -startpoints_only]]]
puts "port flops: [dict size $flow_in_flops] flow-in, [dict size $refined_out_flops] refined-out"

# SRAM CLOCK PINS
# The SRAMs are taken off the clock here and hung on the register tree
# afterwards. Left on, the builder gives them a macro tree of their own that
# clocks them well ahead of their capture flops.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SRAM_MASTER} continue
  set iterm [$inst findITerm clk]
  $iterm disconnect
  lappend sram_pins $iterm
}

# CLOCK TREE
# The tiles' pins are balanced against their Liberty insertion delay, so
# the tiles' inner registers are clocked with the top's.
#
# The port flops form an early branch, built as skew on purpose. Flow-in
# has little margin for hold at FF otherwise, because its minimum input
# delay is 0 and the derates take 5% of the whole tree each way. The lead
# should stay under the 5% of the period (33.35 ps) that sign-off allows
# between port registers and the mean; the routed port flops spread by
# about 35 ps at SS, so the earliest of them lead by more than asked. On
# the release 1.0 tiles 30 was asked (25 led by 36.0 ps there). The smaller
# tiles of release 2.0 put the register mean later, and with 30 asked the
# earliest port flop led by 38.1 ps and flow-in missed setup by 10.1 ps at
# SS; 25 asked, with the input buffers in SLVT, leaves a lead of 29.0 ps
# and meets both (runs/power_revision.rst). Leaves of their own for the
# port flops, fed beside their neighbours' leaves with no lead, left the
# flow-in paths 34 ps short of setup at SS with hold at FF 10 ps short
# (runs of the top's port-path record).
set CTS_MAX_SKEW 25
set CTS_MAX_SLEW 60
set FLOW_IN_LEAD 25
set REFINED_OUT_LEAD 10
set CTS_BUFFERS {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set_clock_latency -clock clk -$FLOW_IN_LEAD [dict values $flow_in_flops]
set_clock_latency -clock clk -$REFINED_OUT_LEAD [dict values $refined_out_flops]
clock_tree_synthesis -buf_list $CTS_BUFFERS {*}[tree_options $CTS_MAX_SKEW $CTS_MAX_SLEW 1]
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from
# the net that drives the register leaf nearest that pin, so it is clocked
# with the flops that capture its read data. A leaf is a tree buffer that
# drives register clock pins and has no clock gate above it, since the SRAMs
# run on the free clock. Hung on the leaf itself, the macro pin and its wire
# slowed the clock edge at the leaf's flops past the slew limit.
set SRAM_CLOCK_BUFFER BUFx4_ASAP7_75t_L
proc free_clock_buffer {inst} {
  global CTS_BUFFERS
  while {[[$inst getMaster] getName] in $CTS_BUFFERS} {
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq "clk"} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set inst $driver
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $CTS_BUFFERS} continue
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      if {[free_clock_buffer $inst]} { lappend leaves $inst }
      break
    }
  }
}
set buffer_master [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER]
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} { set best $distance; set nearest $inst }
  }
  set sram [$iterm getInst]
  set name clkbuf_sram_[string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Beside the pin, on the channel side of the macro; legalized below.
  set box [$sram getBBox]
  set halo [ord::microns_to_dbu [expr {$MACRO_HALO + 0.5}]]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %s beside its pin, fed with %s, %.1f um away" [$sram getName] $name \
    [$nearest getName] [expr {$best / 1000.0}]]
}
# Tree buffers left without loads go.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CTS_BUFFERS} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

global_connect
detailed_placement

# SCAN ENABLE
# The enable reaches every scan flop and clock gate, so it gets a buffer
# tree of its own.
estimate_parasitics -placement
repair_design {*}[case_port_options]

# CONSTRAINTS AFTER THE TREE
estimate_parasitics -placement
read_constraints_again

# REPAIR
set SETUP_MARGIN 10
set HOLD_MARGIN 5
repair_effort high
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_effort normal
detailed_placement

# SPARE CELLS
# Legalizing around the tree's buffers moves some registers by up to 12 um
# (u_bcast.lower_slots[13] in the build of 02ee200, 41.5 um from its group
# at the end), so the cover is checked again and new groups legalized
# around.
source flow/wmf_top/spare_cover.tcl
set spare_sites [spare_sites_beyond $SPARE_CHECK_RADIUS c]
if {[llength $spare_sites]} {
  source flow/common/spares.tcl
  detailed_placement
}
check_placement -verbose

# CHECKS AND REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
set report_stage 6_cts
source flow/common/report_timing.tcl
report_checks -path_delay min -scene FF -group_path_count 10 -digits 1 > $reports/6_cts_hold.rpt
puts [format "hold WNS %.1f ps at FF, %.1f ps at SS" [worst_slack -min -scene FF] [worst_slack -min -scene SS]]
source flow/wmf_top/clock_report.tcl

write_db $build/6_cts.odb
