# SDC of one mode written out with plain values

source flow/lib.tcl

set mode $::env(MODE)

read_db $results/6_final.odb
read_timing
read_spef -corner slow $results/6_final_slow.spef
read_spef -corner fast $results/6_final_fast.spef

# The port budgets count from the register nearest the mean clock arrival at
# both corners, which the routed parasitics decide
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $results/${top}_$mode.sdc.part

# write_sdc leaves out the units, which a reader with other library units needs
set input [open $results/${top}_$mode.sdc.part r]
set text [read $input]
close $input
regsub {\ncurrent_design [^\n]*\n} $text "&set_units -time ps -capacitance fF\n" text
set output [open $results/${top}_$mode.sdc w]
puts -nonewline $output $text
close $output
file delete $results/${top}_$mode.sdc.part
