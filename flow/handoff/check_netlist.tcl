set level $::env(LEVEL)
set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)

source flow/handoff/verdict.tcl

# KIT, SRAM AND TILE VIEWS
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_2048x39.lef
  foreach vt {R L SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
  if {$level ne "wmf_tile"} {
    read_lef $handoff/wmf_tile/wmf_tile.lef
    read_liberty $handoff/wmf_tile/wmf_tile_ss.lib
  }
} message]} {
  puts "handoff-check FAIL $level netlist final.v: views to link against not read: $message"
  exit 1
}

# NETLIST
# Every instance must link to a LEF master, and every master with signal
# pins to a Liberty cell, so the netlist times as it stands.
set netlist $handoff/$level/final.v
set output ""
set ok [expr {![catch {
  tee -variable output -quiet [list read_verilog $netlist]
  tee -variable output -quiet -append [list link_design $level]
} message]}]
if {$ok} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict incr masters [[$inst getMaster] getName] }
  set missing {}
  dict for {name count} $masters {
    set signal [llength [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {
      expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}
    }]]
    if {!$signal} {
      lappend physical $name
    } elseif {[get_lib_cells -quiet */$name] eq ""} {
      lappend missing $name
    }
  }
  set detail "linked, [dict size $masters] masters, [tcl::mathop::+ {*}[dict values $masters]] instances"
  if {[llength $missing]} {
    set ok 0
    append detail ", no Liberty for [join [lrange $missing 0 9]]"
  }
} else {
  set detail $message
}
# Both modes' sessions link the netlist, and the functional one reports it.
if {!$ok || $mode eq "func"} {
  verdict "$level netlist [file tail $netlist]" $ok $detail $output
}

# PARASITICS
# Read where the netlist linked, in the functional session only.
if {$ok && $mode eq "func"} {
  set spef $handoff/$level/final.spef
  set output ""
  set ok [expr {![catch {tee -variable output -quiet [list read_spef $spef]} message]}]
  set detail [expr {$ok ? "read onto the linked netlist" : $message}]
  verdict "$level spef [file tail $spef]" $ok $detail $output
}

# CONSTRAINTS
# One mode a session, since constraints add up.
set sdc $handoff/$level/${level}_$mode.sdc
set output ""
set ok [expr {![catch {tee -variable output -quiet [list read_sdc $sdc]} message]}]
if {$ok} {
  set detail "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
} else {
  set detail $message
}
verdict "$level sdc [file tail $sdc]" $ok $detail $output

exit $failed
