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

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
