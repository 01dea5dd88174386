source flow/common/setup.tcl
set views $build/views
file mkdir $views

# FINAL DATABASE
# The constraints are read as after the tree, so port budgets count from
# the mean clock arrival, and without the drivers (TIMING_VIEW), which the
# model would count into every arc.
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# TIMING VIEW
# One corner is loaded in this session, so the view keeps that corner's own
# clock-to-output.
set view_name ${design}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $design $views/$view_name.lib

# LEAKAGE
# The model carries no leakage, so the corner's own total is added to the
# cell, in the view's unit of pW, for the top's power reports.
with_output_to_variable power { report_power -digits 5 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
  error "views: no Total line in report_power"
}
set channel [open $views/$view_name.lib]
set text [read $channel]
close $channel
if {![regsub -line "^(\\s*)area : \[^;\]*;$" $text \
        "&\n\\1cell_leakage_power : [format %.1f [expr {$leakage * 1e12}]];" text]} {
  error "views: no area line in $views/$view_name.lib"
}
set channel [open $views/$view_name.lib w]
puts -nonewline $channel $text
close $channel
puts [format "views: %s leakage %.3f uW" $view_name [expr {$leakage * 1e6}]]

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
