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
