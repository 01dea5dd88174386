set block [ord::get_db_block]

# Follows a net back through buffers to the port or cell pin that drives it.
proc drive_point {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    set cell [get_lib_cells [[$inst getMaster] getName]]
    if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list cell $inst]
  }
}

# CLOCK GATES
# Every gate is ICGx1, its test enable comes from the scan enable port, and
# its clock from a clock port or another gate.
set problems {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  incr gates
  if {![string match ICGx1_* $master]} {
    lappend problems "[$inst getName]: $master is not ICGx1"
  }
  lassign [drive_point [[$inst findITerm SE] getNet]] kind source
  if {$kind ne "port" || $source ne $SCAN_ENABLE} {
    lappend problems "[$inst getName]: SE is not driven from $SCAN_ENABLE"
  }
  lassign [drive_point [[$inst findITerm CLK] getNet]] kind source
  if {$kind eq "none" || ($kind eq "cell" && ![string match ICG* [[$source getMaster] getName]])} {
    lappend problems "[$inst getName]: CLK is not driven from a clock port or a clock gate"
  }
}

# GATED REGISTERS
# A register whose clock is not a clock port must sit behind a clock gate.
set gated 0
set free 0
# Spare flops have their clock tied low and are left out.
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match $SPARE_PATTERN [$inst getName]]} continue
  lassign [drive_point [$clock getNet]] kind source
  if {$kind eq "port"} {
    incr free
  } elseif {$kind eq "cell" && [string match ICG* [[$source getMaster] getName]]} {
    incr gated
  } else {
    lappend problems "[$inst getName]: clocked by neither a clock port nor a clock gate"
  }
}

set channel [open $reports/clock_gates.txt w]
set summary "clock gates: $gates gates, $gated gated registers, $free registers on the free clock, [llength $problems] problems"
foreach line [list $summary {*}$problems] {
  puts $channel $line
}
close $channel
puts $summary
foreach line [lrange $problems 0 19] { puts "  $line" }
if {[llength $problems]} { error "clock gate check failed, see $reports/clock_gates.txt" }
