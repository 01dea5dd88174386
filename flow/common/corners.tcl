set design $::env(DESIGN)
set build build/$design
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set corner SS
set reports $build/reports
file mkdir $reports

source flow/$design/settings.tcl

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $VT_TAGS {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists MACRO_LEFS]} {
  foreach lef $MACRO_LEFS { read_lef $lef }
}

# LIBRARIES
# Setup is repaired at SS, hold at SS and FF, so both are loaded.
define_corners SS FF
foreach timing_corner {SS FF} {
  foreach vt $VT_TAGS {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $timing_corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${timing_corner}_nldm_*.lib*]] 0]
    }
  }
  if {[info exists MACRO_LIBS($timing_corner)]} {
    foreach lib $MACRO_LIBS($timing_corner) { read_liberty -corner $timing_corner $lib }
  }
}

# TOOL HOOKS
# Options that only the team's router takes come from the hook file that
# the make include names. Without it the stages run on stock OpenROAD.
proc tree_options {max_skew max_slew {leads 0}} { return {} }
proc case_port_options {} { return {} }
proc repair_effort {level} {}
proc router_violations {report} { return unchecked }
# Repair on the routed database: extract, repair hold without breaking
# setup, and route the changed nets.
proc repair_routed {setup_margin hold_margin} {
  global platform reports SIGNAL_LAYERS
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  global_route -start_incremental
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/repair_routed_drc.rpt \
    -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] -top_routing_layer [lindex $SIGNAL_LAYERS 1]
}
proc wiring_faults {} { return unchecked }
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# Reads a saved stage with its constraints and wire values. The tree's
# stages read the constraints as built, with port budgets at the mean
# clock arrival.
proc load_stage {stage} {
  global build design platform
  read_db $build/$stage.odb
  if {$stage ni {5_place}} { set ::clock_tree_built 1 }
  read_sdc constraints/$design.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Reads the constraints again once the clock wires have values. The port
# budgets count from the register nearest the mean clock arrival, and that
# register is picked when the constraints are read: picked before the
# parasitics, it was 20 ps off the mean at FF, and hold at the flow-in
# ports looked 24 ps better than sign-off found it.
proc read_constraints_again {} {
  global design
  set ::clock_tree_built 1
  read_sdc constraints/$design.sdc
  free_scan_enable
}

# The flow times scan paths with the functional clock. The scan enable is
# left free, so that shift paths get hold repair, and its setup is not
# judged, because sign-off holds it constant in every mode.
proc free_scan_enable {} {
  global SCAN_ENABLE
  unset_case_analysis [get_ports [list $SCAN_ENABLE test_mode]]
  set_false_path -setup -from [get_ports $SCAN_ENABLE]
}
