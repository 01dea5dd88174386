# SPARE GROUP CONTENTS
# One set of a group, as kind, master and count. The flops are the design's
# scan flop, so a used spare flop can join a chain in metal.
set SPARE_SET {
  inv  INVx1_ASAP7_75t_R    2
  buf  BUFx2_ASAP7_75t_R    2
  nand NAND2xp5_ASAP7_75t_R 2
  nor  NOR2xp33_ASAP7_75t_R 2
  aoi  AOI22xp5_ASAP7_75t_R 1
  oai  OAI22xp5_ASAP7_75t_R 1
  xor  XOR2xp5_ASAP7_75t_R  1
  xnor XNOR2xp5_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R   2
}
set SPARE_TIE TIELOx1_ASAP7_75t_R
set SPARE_PINS_PER_TIE 8

# Members of a group of a number of sets: name suffix and master, the tie
# cells last, one for every SPARE_PINS_PER_TIE inputs.
proc spare_members {sets} {
  global SPARE_SET SPARE_TIE SPARE_PINS_PER_TIE
  set db [ord::get_db]
  set members {}
  set pins 0
  set count [dict create]
  for {set set_index 0} {$set_index < $sets} {incr set_index} {
    foreach {kind master number} $SPARE_SET {
      for {set index 0} {$index < $number} {incr index} {
        if {![dict exists $count $kind]} { dict set count $kind 0 }
        set suffix $kind[dict get $count $kind]
        dict incr count $kind
        lappend members $suffix $master
        foreach mterm [[$db findMaster $master] getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr pins }
        }
      }
    }
  }
  set ties [expr {($pins + $SPARE_PINS_PER_TIE - 1) / $SPARE_PINS_PER_TIE}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend members tie$index $SPARE_TIE
  }
  return $members
}

# Area of one group, um2.
proc spare_group_area {sets} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach {suffix master} [spare_members $sets] {
    set cell [$db findMaster $master]
    set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  }
  return $area
}
