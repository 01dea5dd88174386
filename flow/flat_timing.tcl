set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set reports build/checks/flat
if {[info exists ::env(REPORTS)]} { set reports $::env(REPORTS) }
file mkdir $reports
set name flat_${mode}_[string tolower $corner]

# Placed netlists have no parasitics and no clock tree yet. Such a run is
# only asked for by name, and its figures are estimates.
set parasitics [expr {![info exists ::env(PARASITICS)] || $::env(PARASITICS) ne "none"}]

# LIBRARIES
foreach vt {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

# NETLISTS
# Every tile instance is linked to the tile's own netlist, so the tile's
# Liberty view plays no part.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier wmf_top
set tiles [get_cells -filter "ref_name == wmf_tile" *]
if {[llength $tiles] != 12} {
  puts "flat timing: [llength $tiles] tile instances in $top_netlist, not 12"
  exit 1
}

# PARASITICS
if {$parasitics} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  set ::clock_tree_built 1
}

# PORT BUDGET REFERENCE
# The top-level run links each tile as a macro, so its port budgets count
# from the register nearest the mean clock arrival of the top's own
# registers. Linked flat, the tiles' registers would join that mean and move
# the reference to a tile register about 8 ps later at SS, so the budgets
# here are counted from the top's registers alone, as in the top-level run.
proc top_register_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return [list -clock $clock] }
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[llength [split [get_full_name $pin] /]] != 2} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "flat timing: no $clock arrival at [get_full_name $pin]"
    }
    lappend found [list [expr {($early + $late) / 2}] [get_full_name $pin] $pin]
  }
  if {![llength $found]} { error "flat timing: no register of the top on $clock" }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $found { lindex $item 0 }]] / [llength $found]}]
  set ranked [lmap item $found { list [expr {abs([lindex $item 0] - $mean)}] {*}[lrange $item 1 2] }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
  puts [format "port budgets on %s from %s, %.1f ps from the mean of %d top registers" $clock $label $offset [llength $found]]
  return [list -clock $clock -reference_pin $pin]
}

# CONSTRAINTS
# The top's constraints, with the reference above, and a period scaled by
# FLAT_PERIOD_SCALE where a run asks for it.
set channel [open constraints/wmf_top.sdc]
set constraints [read $channel]
close $channel
if {[regsub -all {\[at_mean_arrival (\w+)\]} $constraints {[top_register_arrival \1]} constraints] != 2} {
  puts "flat timing: constraints/wmf_top.sdc no longer takes two port references from at_mean_arrival"
  exit 1
}
if {[info exists ::env(FLAT_PERIOD_SCALE)]} {
  set scale $::env(FLAT_PERIOD_SCALE)
  if {[regsub {set core_period 667\n} $constraints "set core_period [expr {667 * $scale}]\n" constraints] != 1} {
    puts "flat timing: no functional period of 667 ps in constraints/wmf_top.sdc"
    exit 1
  }
  puts "functional period scaled by $scale"
}
set channel [open $reports/$name.sdc w]
puts -nonewline $channel $constraints
close $channel
set ::SIGNOFF_MODE $mode
read_sdc $reports/$name.sdc
if {$parasitics} { report_parasitic_annotation }

proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} { error "flat timing: no figure in '$text'" }
  return $value
}

# SLACK
set setup_wns [figure {report_worst_slack -max -digits 1} {([-0-9.]+)}]
set setup_tns [figure {report_tns -max -digits 1} {([-0-9.]+)}]
set hold_wns [figure {report_worst_slack -min -digits 1} {([-0-9.]+)}]
set hold_tns [figure {report_tns -min -digits 1} {([-0-9.]+)}]

# BOUNDARY PATHS
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
set channel [open $reports/$name.rpt w]
# The worst endpoints anywhere, so that a miss off the boundary is named too.
foreach delay {max min} {
  puts $channel "WORST ENDPOINTS anywhere, [expr {$delay eq "max" ? "setup" : "hold"}]"
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  }
  puts $channel $text
  with_output_to_variable text {
    report_checks -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  puts $channel $text
}
foreach {label pins} [list "into the tiles" $inputs "out of the tiles" $outputs] {
  foreach delay {max min} {
    puts $channel "WORST PATHS $label, [expr {$delay eq "max" ? "setup" : "hold"}]"
    with_output_to_variable text {
      report_checks -through $pins -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    }
    puts $channel $text
    with_output_to_variable text {
      report_checks -through $pins -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $channel $text
  }
}

# PATHS ACROSS THE TILE PORTS
# Register to register only: ports reach the tiles too, through the scan chains.
set top_registers {}
foreach cell [all_registers -cells] {
  if {[string first / [get_full_name $cell]] < 0} { lappend top_registers $cell }
}
proc boundary_slack {pins delay} {
  global top_registers
  if {[get_property [lindex $pins 0] direction] eq "input"} {
    set ends [list -from $top_registers -through $pins]
  } else {
    set ends [list -through $pins -to $top_registers]
  }
  set paths [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "flat timing: no $delay path through the tile ports" }
  return [list [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
set boundary_lines {}
foreach {label pins} [list "top to tile" $inputs "tile to top" $outputs] {
  foreach {check delay} {setup max hold min} {
    lassign [boundary_slack $pins $delay] slack from to
    lappend boundary_lines [format "  %-11s %-5s %7.1f ps  %s -> %s" $label $check $slack $from $to]
  }
}

# CLOCK ARRIVAL AT THE BOUNDARY
# For each pair of a top register and a tile register on a path across a
# tile port, the capture clock's arrival less the launch clock's, each
# midway between early and late. A top register's clock pin has one level
# of hierarchy in its name, and a tile register's two.
proc arrival {pin} {
  global arrivals
  if {![info exists arrivals($pin)]} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "flat timing: no clk arrival at [get_full_name $pin]"
    }
    set arrivals($pin) [expr {($early + $late) / 2.0}]
  }
  return $arrivals($pin)
}

proc clock_pin {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} { return "" }
  foreach other [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $other]} { return $other }
  }
  return ""
}

proc depth {pin} {
  llength [lrange [split [get_full_name $pin] /] 1 end]
}

set skew_lines {}
foreach {label pins levels} [list into $inputs {1 2} out $outputs {2 1}] {
  set skews {}
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start_clock [clock_pin [get_property $path startpoint]]
    set end_clock [get_property $path endpoint_clock_pin]
    if {$start_clock eq "" || $end_clock eq ""} continue
    if {[list [depth $start_clock] [depth $end_clock]] ne $levels} continue
    set launch [arrival $start_clock]
    set capture [arrival $end_clock]
    lappend skews [list [expr {$capture - $launch}] $launch $capture [get_full_name $start_clock] [get_full_name $end_clock]]
  }
  if {![llength $skews]} {
    puts "flat timing: no register pair across the tile ports ($label)"
    exit 1
  }
  set sorted [lsort -real -index 0 $skews]
  set values [lmap item $skews { lindex $item 0 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend skew_lines [format "  %-4s %5d pairs, capture less launch %6.1f to %6.1f ps, mean %6.1f ps" \
    $label [llength $skews] [lindex $sorted 0 0] [lindex $sorted end 0] $mean]
  puts $channel "CLOCK ARRIVAL, paths $label the tiles: skew launch capture (ps), launch pin, capture pin"
  foreach item [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
    puts $channel [format "%7.1f %7.1f %7.1f  %s  %s" {*}$item]
  }
  puts $channel ""
}
close $channel

# SUMMARY
puts "flat timing $mode $corner: [expr {$parasitics ? "routed, with parasitics" : "placed, no parasitics, ideal clocks"}]"
puts [format "  setup WNS %8.1f ps, TNS %10.1f ps" $setup_wns $setup_tns]
puts [format "  hold  WNS %8.1f ps, TNS %10.1f ps" $hold_wns $hold_tns]
puts "  worst paths across the tile ports:"
foreach line $boundary_lines { puts $line }
puts "  clock arrival at the tile ports:"
foreach line $skew_lines { puts $line }
puts "  paths: $reports/$name.rpt"
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: PASS"
