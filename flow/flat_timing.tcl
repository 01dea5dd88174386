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

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
read_sdc constraints/wmf_top.sdc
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
puts "  clock arrival at the tile ports:"
foreach line $skew_lines { puts $line }
puts "  paths: $reports/$name.rpt"
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: PASS"
