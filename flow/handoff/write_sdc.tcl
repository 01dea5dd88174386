source flow/common/corners.tcl
set mode $::env(SIGNOFF_MODE)
set output $::env(SDC_OUT)
file mkdir [file dirname $output]

# ROUTED DATABASE
# Both timing corners are loaded, as in the flow's last stage, so the
# reference register of the port budgets is the one nearest the mean
# arrival at SS and at FF.
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# CONSTRAINTS
# The writer gives no units, so the session's own are put ahead.
write_sdc -digits 4 $output.written
set channel [open $output w]
puts $channel "set_units -time [sta::unit_scaled_suffix time] -capacitance [sta::unit_scaled_suffix capacitance]"
set written [open $output.written]
puts -nonewline $channel [read $written]
close $written
close $channel
file delete $output.written
puts "sdc $design $mode: $output"
