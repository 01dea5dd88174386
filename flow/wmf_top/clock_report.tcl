set block [ord::get_db_block]

source flow/wmf_top/clock_arrival.tcl

# SINKS
set port_pins [concat \
  [get_fanout -from [get_ports {flow_in_valid flow_in_data[*] refined_out_ready}] -endpoints_only] \
  [get_fanin -to [get_ports {flow_in_ready refined_out_valid refined_out_data[*]}] -startpoints_only]]
set port_flops [lsort -unique [lmap pin $port_pins { get_full_name [$pin instance] }]]
set registers {}
set macros {}
foreach pin [get_fanout -from [get_ports clk] -endpoints_only] {
  set name [get_full_name [$pin instance]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros $master [get_full_name $pin]
  } elseif {$name ni $port_flops} {
    lappend registers [get_full_name $pin]
  }
}

# ARRIVALS
set lines {}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set sum 0.0
  set count 0
  foreach group {registers ports} { set low($group) 1e9; set high($group) -1e9 }
  foreach pin $registers {
    set time [clock_arrival $pin $scene]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
    set low(registers) [expr {min($low(registers), $time)}]
    set high(registers) [expr {max($high(registers), $time)}]
  }
  set port_sum 0.0
  foreach name $port_flops {
    set time [clock_arrival $name/CLK $scene]
    set port_sum [expr {$port_sum + $time}]
    set sum [expr {$sum + $time}]
    incr count
    set low(ports) [expr {min($low(ports), $time)}]
    set high(ports) [expr {max($high(ports), $time)}]
  }
  set mean [expr {$sum / $count}]
  lappend lines [format "%s registers: %d, mean %.1f ps, %.1f to %.1f ps" \
    $scene $count $mean $low(registers) $high(registers)]
  lappend lines [format "%s port flops: %d, %.1f to %.1f ps, mean %.1f ps, lead on the mean %.1f ps" \
    $scene [llength $port_flops] $low(ports) $high(ports) \
    [expr {$port_sum / [llength $port_flops]}] [expr {$mean - $port_sum / [llength $port_flops]}]]
  dict for {master pins} $macros {
    set times [lmap pin $pins { clock_arrival $pin $scene }]
    lappend lines [format "%s %s pins: %d, %.1f to %.1f ps" $scene $master [llength $pins] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

set channel [open $reports/${report_stage}_clock.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
report_clock_latency -include_internal_latency -digits 1 >> $reports/${report_stage}_clock.txt
