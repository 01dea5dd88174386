set design $::env(DESIGN)
set build build/$design
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set stage $::env(STAGE)
source flow/$design/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $VT_TAGS {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists MACRO_LEFS]} {
  foreach lef $MACRO_LEFS { read_lef $lef }
}
read_def $build/$stage.def

# PICTURE
# Cells and pins only, as the supply straps would hide the placement.
save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$stage.png
