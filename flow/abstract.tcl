# LEF abstract of the routed block

source flow/lib.tcl

read_db $results/6_final.odb
write_abstract_lef -bloat_occupied_layers $results/$top.lef.full

# Obstructions on the signal layers M1 to M7 alone. write_abstract_lef also
# covers the implant layers and the M8 and M9 supply mesh, which would leave
# the chip's grid no room to reach the supply pins.

set input [open $results/$top.lef.full r]
set output [open $results/$top.lef w]
set obstruction 0
set keep 1
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
    set keep 1
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [regexp {^M[1-7]$} $layer]
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
file delete $results/$top.lef.full
