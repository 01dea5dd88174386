source flow/common/setup.tcl
load_stage 5_place
set views $build/views
file mkdir $views

# TIMING VIEW
# One corner is loaded in this session, so the view keeps that corner's own
# clock-to-output. The constraints leave the drivers out (TIMING_VIEW).
estimate_parasitics -placement
set view_name ${design}_[string tolower [string map {SS ss TT tt FF ff} $corner]]
write_timing_model -library_name $view_name -cell_name $design $views/$view_name.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
