# A broken copy of the placed design, which the audit and the floorplan check
# must reject: a macro turned and pushed into the cells, a cell off its supply,
# a lane pin on the wrong side, two scan chains crossed, a chain that ends far
# from its scan output, and constraints that miss

source flow/lib.tcl

set folder $::env(SELFTEST_DIR)
file mkdir $folder
read_db $results/3_3_scan.odb
set block [ord::get_db_block]

set macro [lindex [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]] 0]
set inst [$block findInst $macro]
$inst setPlacementStatus PLACED
$inst setOrient MX
set location [$inst getLocation]
$inst setLocation [lindex $location 0] [expr {[lindex $location 1] - [ord::microns_to_dbu 5]}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

set pin [lindex [[$block findBTerm rx_fclk0] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [expr {[$die xMax] - 48}] 1000 [$die xMax] 1096

# Cross a core chain with lane 0's chain: two scan inputs trade their sources
set core_flop [$block findInst {u_input_sched.g_write_sync\[0\].u_sync.stage\[0\]}]
set lane_flop [$block findInst {u_lane0.capture_fall\[1\]}]
set core_source [[$core_flop findITerm SI] getNet]
set lane_source [[$lane_flop findITerm SI] getNet]
[$core_flop findITerm SI] disconnect
[$lane_flop findITerm SI] disconnect
[$core_flop findITerm SI] connect $lane_source
[$lane_flop findITerm SI] connect $core_source

# Move the flop at the end of chain 3 away from its scan output
set net [[find_port {scan_out[3]}] getNet]
while {1} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match SDF* [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
lassign [$driver getLocation] x y
$driver setLocation [expr {$x - [ord::microns_to_dbu 200]}] $y

write_db $folder/bad.odb

foreach mode {func shift} {
  set input [open constraints/$mode.sdc]
  set output [open $folder/$mode.sdc w]
  puts $output [read $input]
  puts $output "set_false_path -to \[get_cells no_such_register\]"
  puts $output "set_disable_timing \[get_cells \{u_lane0.capture_rise\[0\]\}\]"
  close $input
  close $output
}
