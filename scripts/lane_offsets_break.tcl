# Broken copy of the routed database for the lane check's self-test

source flow/lib.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set folder $::env(SELFTEST_DIR)
file mkdir $folder

read_db $odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Bus bits may be stored with escaped brackets
proc find_flop {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "lane offsets self-test: no $name"
}

# Lane 1: six buffers between rx_data1[2] and its rising-edge capture flop
set flop [find_flop {u_lane1.capture_rise[2]}]
set data [$flop findITerm D]
set net [$data getNet]
$data disconnect
set x [lindex [$flop getLocation] 0]
set y [lindex [$flop getLocation] 1]
for {set count 1} {$count <= 6} {incr count} {
  set inst [odb::dbInst_create $block $buffer selftest_delay_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block selftest_delay_$count]
  [$inst findITerm Y] connect $net
}
$data connect $net

# Lane 2: the falling-edge capture flop of bit 3 under another name
set flop [find_flop {u_lane2.capture_fall[3]}]
$flop rename u_lane2.capture_spare

write_db $folder/lanes.odb
