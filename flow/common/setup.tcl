set design $::env(DESIGN)
set build build/$design
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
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
foreach vt $VT_TAGS {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
if {[info exists MACRO_LIBS($corner)]} {
  foreach lib $MACRO_LIBS($corner) { read_liberty $lib }
}

# Reads a saved stage with its constraints and wire values.
proc load_stage {stage} {
  global build design platform
  read_db $build/$stage.odb
  read_sdc constraints/$design.sdc
  source $platform/setRC.tcl
}
