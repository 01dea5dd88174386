source flow/common/setup.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

# ROUTED DATABASE
# The parasitics are read ahead of the constraints, because the port budgets
# count from the register nearest the mean clock arrival, and that register
# is picked when the constraints are read.
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
set view_name ${design}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $design $views/$view_name.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# CLOCK ARRIVAL
# For the integration notes: the mean over the level's registers, to which
# the port budgets count, and the spread at the port flops and macro pins.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}
proc spread {label pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { error "views: no clk arrival at the $label" }
  set times [lsort -real $times]
  format "%-34s %5d  %8.1f %8.1f %8.1f" $label [llength $times] [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}
proc flops_of {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock]} { lappend found [get_full_name $clock] }
  }
  get_pins [lsort -unique $found]
}
set lines [list [format "%-34s %5s  %8s %8s %8s" "clk arrival, $corner (ps)" pins least mean most]]
lappend lines [format "%-34s %5s  %8.1f" "registers, mean" - [mean_clock_arrival clk]]
if {$design eq "wmf_top"} {
  set flow_in [flops_of [concat [get_fanout -from [get_ports {flow_in_valid flow_in_data[*]}] -endpoints_only] \
    [get_fanin -to [get_ports flow_in_ready] -startpoints_only]]]
  set refined_out [flops_of [concat [get_fanout -from [get_ports refined_out_ready] -endpoints_only] \
    [get_fanin -to [get_ports {refined_out_valid refined_out_data[*]}] -startpoints_only]]]
  lappend lines [spread "flow-in port flops" $flow_in]
  lappend lines [spread "refined-out port flops" $refined_out]
  lappend lines [spread "tile clock pins" [get_pins -of_objects [get_cells -filter "ref_name == wmf_tile" *] -filter "name == clk"]]
  lappend lines [spread "SRAM clock pins" [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39" *] -filter "name == clk"]]
}
set channel [open $views/${design}_clock_[string tolower $corner].txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
