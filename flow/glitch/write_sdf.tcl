proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "GLITCH SDF ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

# DESIGN AT TT
set libs [need GLITCH_LIBS]
set netlist [need GLITCH_NETLIST]
set sdc [need GLITCH_SDC]
set spef [need GLITCH_SPEF]
foreach file [concat $libs [list $netlist $sdc $spef]] {
  if {![file isfile $file]} {
    puts "GLITCH SDF ERROR: no file $file"
    exit 1
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design [need GLITCH_TOP]

# The constraints give the port drivers, loads and constants of the
# functional mode. Their derates are taken back, because the simulation
# must see the corner's own delays.
set ::env(SIGNOFF_MODE) func
source $sdc
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $spef

# LOADS
# Wire and input-pin capacitance of each net, in fF
set loads [need GLITCH_LOADS]
set scene [sta::cmd_scene]
set channel [open $loads w]
puts $channel "# net wire_ff pin_ff total_ff"
set written 0
foreach net [get_nets *] {
  set wire [expr {1e15 * [$net wire_capacitance $scene max]}]
  set pin [expr {1e15 * [$net pin_capacitance $scene max]}]
  puts $channel [format "%s %.6g %.6g %.6g" [get_full_name $net] $wire $pin [expr {$wire + $pin}]]
  incr written
}
close $channel
puts "GLITCH SDF loads of $written nets -> $loads"

# DELAYS
set sdf [need GLITCH_SDF]
write_sdf -divider . -digits 4 -no_timestamp $sdf
puts "GLITCH SDF written -> $sdf"

# REGISTER PATHS AT TT
# Every register path must settle within the period in the annotated run.
puts "GLITCH SDF register paths at this corner:"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 1 -format end
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min -digits 1 -format end
