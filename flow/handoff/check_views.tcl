set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set levels {wmf_tile wmf_top}

source flow/handoff/verdict.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef

# ABSTRACTS
# Each must give a block with signal pins and both supply pins with shapes.
foreach level $levels {
  set lef $handoff/$level/$level.lef
  set output ""
  set ok [expr {![catch {tee -variable output -quiet [list read_lef $lef]} message]}]
  set master [expr {$ok ? [[ord::get_db] findMaster $level] : "NULL"}]
  if {$master eq "NULL"} {
    verdict "$level lef [file tail $lef]" 0 [expr {$ok ? "no macro $level" : $message}] $output
    continue
  }
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {$shapes == 0} {
      set ok 0
      lappend supplies "[$mterm getName] without shapes"
    } elseif {[$mterm getSigType] eq "SIGNAL"} {
      lappend signals [$mterm getName]
    } else {
      lappend supplies "[$mterm getName] [$mterm getSigType] $shapes shapes on [join [lsort -unique $layers] ,]"
    }
  }
  set pins($level) [lmap mterm [$master getMTerms] { $mterm getName }]
  foreach supply {VDD VSS} {
    if {[lsearch -glob $supplies "$supply *"] < 0} {
      set ok 0
      lappend supplies "no $supply"
    }
  }
  set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  set ok [expr {$ok && [$master getType] eq "BLOCK"}]
  verdict "$level lef [file tail $lef]" $ok "[$master getType] $size, [llength $signals] signal pins, [join $supplies {, }]" $output
}

# TIMING VIEWS
# Each corner's cell must carry the abstract's pins, no more, no less. The
# corners are kept apart, so that no cell is read twice into one.
define_corners ss tt ff
foreach level $levels {
  foreach corner {ss tt ff} {
    set lib $handoff/$level/${level}_$corner.lib
    set output ""
    set ok [expr {![catch {tee -variable output -quiet [list read_liberty -corner $corner $lib]} message]}]
    if {!$ok} {
      verdict "$level lib [file tail $lib]" 0 $message $output
      continue
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      verdict "$level lib [file tail $lib]" 0 "no cell $level in library ${level}_$corner" $output
      continue
    }
    set ports {}
    set iterator [[lindex $cell 0] liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} continue
      lappend ports [get_name $port]
    }
    $iterator finish
    set detail "cell $level, [llength $ports] pins"
    if {[info exists pins($level)]} {
      set extra [lmap port $ports { expr {$port in $pins($level) ? [continue] : $port} }]
      set lacking [lmap port $pins($level) { expr {$port in $ports ? [continue] : $port} }]
      if {[llength $extra] || [llength $lacking]} {
        set ok 0
        append detail ", not in the abstract: [lrange $extra 0 4], missing: [lrange $lacking 0 4]"
      }
    }
    verdict "$level lib [file tail $lib]" $ok $detail $output
  }
}

exit $failed
