set design [lindex $argv 0]
set blackboxes [lrange $argv 1 end]

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set build build/$design
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }

file mkdir $build/reports

# FLOW SETTINGS
# The dont-use list and the thresholds are shared with the layout steps.
source flow/$design/settings.tcl

# DESIGN FILES
proc json_list {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> items]} { return {} }
  return [lmap item [regexp -all -inline {"[^"]*"} $items] { string trim $item \" }]
}

set channel [open designs/$design.json]
set description [read $channel]
close $channel
set sources [json_list $description files]
set include_dirs [json_list $description inc]
set macros [json_list $description macros]

# LIBRARIES
# The first file sets the units (ps, fF).
set libraries {}
foreach vt $VT_TAGS {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}
# Hardened blocks come from their own views below.
foreach macro $macros {
  if {$macro in $blackboxes} continue
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach box $blackboxes {
  set view build/$box/views/${box}_ss.lib
  if {[file exists $view]} { lappend libraries $view }
}
read_liberty {*}$libraries
set_dont_use $DONT_USE

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $VT_TAGS {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# SETTINGS
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Port delays count from the mean clock arrival at the registers once the
# tree is built, so the estimate takes no tree depth at the ports.
set_layout_estimate -figures {latency 0}

# READ AND CONSTRAIN
set read_options [list -top $design]
foreach dir $include_dirs { lappend read_options -include $dir }
foreach box $blackboxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources
link_design
read_sdc -read_dir /opt/signoff constraints/$design.sdc

# SYNTHESIS
# The inner stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort $SYNTH_EFFORT -stages $build/stages

# OUTPUTS
write_netlist $build/1_synth.v
report_results > $build/reports/synth_results.txt
report_cell_usage > $build/reports/synth_cells.txt
report_estimate > $build/reports/synth_estimate.txt
write_register_record $build/reports/synth_registers.tsv
