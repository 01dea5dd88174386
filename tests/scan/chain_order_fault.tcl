read_db $::env(DATABASE)
set block [ord::get_db_block]
set moved [$block findInst $::env(MOVED_FLOP)]
if {$moved eq "NULL"} { error "chain_order_fault: no flop $::env(MOVED_FLOP)" }

# CLOSE ITS OWN CHAIN
# The flop leaves its chain, which is closed behind it.
set input [[$moved findITerm SI] getNet]
set output [[$moved findITerm QN] getNet]
foreach iterm [$output getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $input
  }
}
[$moved findITerm SI] disconnect

# HANG IT AFTER THE SHIFTER
set port [$block findBTerm "scan_out\[0\]"]
set tail [$port getNet]
[$moved findITerm SI] connect $tail
$port disconnect
$port connect $output
puts "chain_order_fault: [$moved getName] moved to the end of chain 0"
write_def $::env(FAULT_DEF)
