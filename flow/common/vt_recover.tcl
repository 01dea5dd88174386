source flow/common/corners.tcl
load_stage $VT_INPUT
free_scan_enable
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# EXTRACTION
# A swap changes no wire, so one extraction serves the whole stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_vt_timing.spef
read_spef $build/8_vt_timing.spef
if {$VT_READ_CONSTRAINTS_AGAIN} { read_constraints_again }

proc timing_line {label} {
  format "%s: setup WNS %.1f ps at SS; hold WNS %.1f ps at FF" $label \
    [worst_slack -max -scene SS] [worst_slack -min -scene FF]
}

proc threshold_line {label} {
  global block
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  format "%s: RVT %d, LVT %d, SLVT %d" $label [dict get $counts R] [dict get $counts L] [dict get $counts SL]
}

set setup_before [worst_slack -max -scene SS]
set hold_before [worst_slack -min -scene FF]
puts [timing_line "vt before"]
puts [threshold_line "vt before"]

# CANDIDATES
# A cell with a pin on a clock net keeps its threshold: clock buffers and
# inverters, clock gates and registers, so the insertion delay and the
# balance of the tree stay as built.
set steps [dict create {*}$VT_STEPS]
set candidates {}
set clocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} { set on_clock 1 }
  }
  if {$on_clock} {
    incr clocked
  } else {
    lappend candidates [$inst getName]
  }
}
puts "vt candidates: [llength $candidates] cells, $clocked more on clock nets left alone"

# The same cell one threshold higher, if the loaded kit has it at the
# same width.
proc next_master {inst} {
  global db steps
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem vt] || ![dict exists $steps $vt]} {
    return NULL
  }
  set target [$db findMaster $stem[dict get $steps $vt]]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth]
      || ![llength [get_lib_cells -quiet [$target getName]]]} {
    return NULL
  }
  return $target
}

proc cell_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# ENDS UNDER THE MARGINS
# An end that already misses a margin may not get worse; every other end
# must keep the margin.
proc short_ends {delay scene margin} {
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends $end
  }
  return $ends
}

set floors {}
foreach {delay scene margin} [list max SS $VT_SETUP_MARGIN min FF $VT_HOLD_MARGIN] {
  foreach end [short_ends $delay $scene $margin] {
    dict set floors "$delay [get_full_name [get_property $end endpoint]]" [get_property $end slack]
  }
}
puts "vt ends under the margins before: [dict size $floors]"

proc violations {} {
  global floors VT_SETUP_MARGIN VT_HOLD_MARGIN
  set found {}
  foreach {delay scene margin} [list max SS $VT_SETUP_MARGIN min FF $VT_HOLD_MARGIN] {
    foreach end [short_ends $delay $scene $margin] {
      set key "$delay [get_full_name [get_property $end endpoint]]"
      set floor $margin
      if {[dict exists $floors $key]} { set floor [expr {min($margin, [dict get $floors $key])}] }
      if {[get_property $end slack] < $floor} { lappend found $end }
    }
  }
  return $found
}

# Cells of a path, and with loads set to true, every cell on its nets.
proc path_cells {end loads} {
  set names {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$loads} {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
          lappend names [get_full_name [$other instance]]
        }
      }
    } elseif {[$pin instance] ne "NULL"} {
      lappend names [get_full_name [$pin instance]]
    }
  }
  return $names
}

# SWAPS IN BATCHES
# Each pass takes the cells with setup room, most room first, and swaps
# them a batch at a time. After a batch the ends that fall under a margin
# have the batch's swaps on their worst path taken back, then those on the
# path's nets, then the whole batch, until none is left. A cell taken back
# in a pass of single swaps is tried no more at that threshold.
set original {}
set tried {}
set trials 0
foreach batch_size $VT_BATCHES {
  set ranked {}
  foreach name $candidates {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[dict exists $tried "$name [$master getName]"] || [next_master $inst] eq "NULL"} continue
    set slack [cell_slack $name]
    if {$slack > $VT_SETUP_MARGIN} { lappend ranked [list $name $slack] }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set kept 0
  set undone 0

  for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
    set batch {}
    foreach entry [lrange $ranked $first [expr {$first + $batch_size - 1}]] {
      set name [lindex $entry 0]
      if {[cell_slack $name] > $VT_SETUP_MARGIN} { lappend batch $name }
    }
    set previous {}
    foreach name $batch {
      set inst [$block findInst $name]
      dict set previous $name [$inst getMaster]
      if {![dict exists $original $name]} { dict set original $name [[$inst getMaster] getName] }
      $inst swapMaster [next_master $inst]
    }
    incr trials [dict size $previous]

    while {[dict size $previous]} {
      set ends [violations]
      if {![llength $ends]} break
      set back {}
      foreach end $ends {
        foreach name [path_cells $end 0] {
          if {[dict exists $previous $name]} { dict set back $name 1 }
        }
      }
      if {![dict size $back]} {
        foreach end $ends {
          foreach name [path_cells $end 1] {
            if {[dict exists $previous $name]} { dict set back $name 1 }
          }
        }
      }
      if {![dict size $back]} { set back $previous }
      foreach name [dict keys $back] {
        set inst [$block findInst $name]
        if {$batch_size == 1} { dict set tried "$name [[dict get $previous $name] getName]" 1 }
        $inst swapMaster [dict get $previous $name]
        dict unset previous $name
        incr undone
      }
    }
    incr kept [dict size $previous]
  }
  puts [format "vt pass of batches of %d: %d cells with room, %d swaps kept, %d taken back, %s" \
    $batch_size [llength $ranked] $kept $undone [timing_line after]]
}

# FINAL CHECK
set setup_after [worst_slack -max -scene SS]
set hold_after [worst_slack -min -scene FF]
puts [timing_line "vt after"]
puts [threshold_line "vt after"]
puts "vt swaps tried: $trials, stage time [expr {[clock seconds] - $started}] s"
if {$setup_after < min($VT_SETUP_MARGIN, $setup_before)} {
  error [format "vt recovery: setup WNS %.1f ps is under %.1f ps" $setup_after [expr {min($VT_SETUP_MARGIN, $setup_before)}]]
}
if {$hold_after < min($VT_HOLD_MARGIN, $hold_before)} {
  error [format "vt recovery: hold WNS %.1f ps is under %.1f ps" $hold_after [expr {min($VT_HOLD_MARGIN, $hold_before)}]]
}

# SWAP LIST
set swapped 0
set channel [open $reports/8_vt_swaps.txt w]
puts $channel "instance from to"
dict for {name from} $original {
  set to [[[$block findInst $name] getMaster] getName]
  if {$to ne $from} {
    puts $channel "$name $from $to"
    incr swapped
  }
}
close $channel
puts "vt swaps: $swapped cells in $reports/8_vt_swaps.txt"

# REPORTS
set report_stage 8_vt
source flow/common/report_timing.tcl
report_checks -path_delay min -scene FF -group_path_count 10 -digits 1 > $reports/8_vt_hold.rpt

write_db $build/8_vt.odb
