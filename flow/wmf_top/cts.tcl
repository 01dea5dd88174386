source flow/common/corners.tcl
load_stage 5_place
set_dont_use $DONT_USE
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
set flow_in_flops [port_flops [get_fanout -from [get_ports {flow_in_valid flow_in_data[*]}] -endpoints_only]]
set refined_out_flops [port_flops [concat \
  [get_fanout -from [get_ports refined_out_ready] -endpoints_only] \
  [get_fanin -to [get_ports {flow_in_ready refined_out_valid refined_out_data[*]}] -startpoints_only]]]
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
# has no margin for hold at FF otherwise, because its minimum input delay
# is 0 and the derates take 5% of the whole tree each way. The lead stays
# under the 5% of the period that sign-off allows between port registers
# and the mean.
set CTS_MAX_SKEW 25
set CTS_MAX_SLEW 60
set FLOW_IN_LEAD 30
set REFINED_OUT_LEAD 10
set CTS_BUFFERS {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set_clock_latency -clock clk -$FLOW_IN_LEAD [dict values $flow_in_flops]
set_clock_latency -clock clk -$REFINED_OUT_LEAD [dict values $refined_out_flops]
clock_tree_synthesis -buf_list $CTS_BUFFERS -latency_as_skew {*}[tree_options $CTS_MAX_SKEW $CTS_MAX_SLEW]
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS
# Each SRAM joins the leaf of the register tree nearest its clock pin, so it
# is clocked with the flops that capture its read data. A leaf is a tree
# buffer that drives register clock pins and has no clock gate above it,
# since the SRAMs run on the free clock.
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
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} { set best $distance; set nearest $inst }
  }
  $iterm connect [[$nearest findITerm Y] getNet]
  puts [format "%s on %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] [expr {$best / 1000.0}]]
}

# SCAN ENABLE
# The enable reaches every scan flop and clock gate, so it gets a buffer
# tree of its own.
estimate_parasitics -placement
repair_design {*}[case_port_options]

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
free_scan_enable
estimate_parasitics -placement

# REPAIR
set SETUP_MARGIN 10
set HOLD_MARGIN 5
repair_effort high
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_effort normal
detailed_placement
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
