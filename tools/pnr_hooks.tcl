# CLOCK TREE
# The router's tree builder spends skew on timing unless -max_skew bounds it.
# With leads, the clock latencies set on sinks before the tree are built as
# early or late branches (-latency_as_skew).
proc tree_options {max_skew max_slew {leads 0}} {
  set options [list -max_skew $max_skew -max_slew $max_slew]
  if {$leads} { lappend options -latency_as_skew }
  return $options
}

# REPAIR
# Ports under case analysis (the scan enable) keep all their loads unless
# repair_design is told to take them.
proc case_port_options {} {
  list -case_ports
}

proc repair_effort {level} {
  set_effort $level
}

# REPAIR ON THE ROUTED DATABASE
# The router's own command extracts, repairs, routes and extracts again,
# and takes back a round that loses.
proc repair_routed {setup_margin hold_margin} {
  global platform
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

# CHECKS
proc router_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

proc wiring_faults {} {
  check_wiring
}
