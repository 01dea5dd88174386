# REGISTERS AND GROUPS
proc write_registers {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    puts $channel "[$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
  }
  close $channel
}

# Sites for new groups where registers lie further than a radius from
# every group in the database, the group's centre being the mean of its
# cells. Each cell is named spare_GROUP_KIND<n>.
proc spare_sites_beyond {radius prefix} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  write_registers $build/spare_registers.txt
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[a-z]+[0-9]+$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {![dict exists $sums $group]} { dict set sums $group {0.0 0.0 0} }
    lassign [dict get $sums $group] x y count
    dict set sums $group [list [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [incr count]]
  }
  set channel [open $build/spare_groups.txt w]
  dict for {group sum} $sums {
    lassign $sum x y count
    puts $channel "$group [expr {$x / $count}] [expr {$y / $count}]"
  }
  close $channel
  set sites {}
  foreach line [split [exec python3 flow/wmf_top/spare_sites.py $build/spare_registers.txt $build/spare_groups.txt \
      --radius $radius --prefix $prefix --new-only] "\n"] {
    if {[llength $line] == 3} { lappend sites $line }
  }
  return $sites
}
