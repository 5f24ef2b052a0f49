# Scan flop swap by odb (scan_replace crashes on ASAP7)
#
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of its size and Vt. The scan
# enable goes to scan_en. Until the chains are stitched, each flop's scan input
# takes its own output, so shift mode holds a defined value.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    [$inst findITerm $term] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
  error "scan swap: $left flops have no scan twin"
}
puts "scan swap: $swapped flops"
