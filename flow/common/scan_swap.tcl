source flow/common/setup.tcl
load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP SWAP
# Each plain flop becomes its scan twin of the same drive and threshold. The
# twin has the same D, CLK and QN pins, so the register keeps its name,
# nets and polarity, and only SE and SI are new.
set twins [dict create {*}$SCAN_FLOPS]
set enable_net [[$block findBTerm $SCAN_ENABLE] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([^_]+)_(.*)$} [$master getName] -> base suffix]} continue
  if {![dict exists $twins $base]} continue
  set twin [$db findMaster [dict get $twins $base]_$suffix]
  if {$twin eq "NULL"} { error "scan swap: no master [dict get $twins $base]_$suffix" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
global_connect

# REPORT
set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^([^_]+)_} [[$inst getMaster] getName] -> base] && [dict exists $twins $base]} {
    incr remaining
  }
}
puts "scan swap: $swapped flops swapped, $remaining plain flops left"
if {$remaining} { error "scan swap: $remaining flops have no scan twin" }

write_db $build/4_scan.odb
