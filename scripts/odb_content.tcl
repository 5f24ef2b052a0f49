# What a database holds, as text, for comparing two runs' databases whose
# files differ: every instance with its id, master, location, orientation,
# status and the ids of its pins; every net with its id, type and pins in
# their stored order; every port; every global-route guide; the layers,
# vias and library cells. Two databases with equal dumps hold the same
# design as far as the database's interface shows it.
#
#   ODB=<database> OUT=<text file> openroad -no_init -exit scripts/odb_content.tcl

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set tech [$db getTech]
foreach layer [$tech getLayers] {
  puts $out "layer [$layer getName] [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]"
}
foreach via [$tech getVias] {
  puts $out "via [$via getName]"
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    puts $out "master [$lib getName] [$master getName] [$master getType] [lmap term [$master getMTerms] {$term getName}]"
  }
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "inst [$inst getId] [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]\
    [$inst getPlacementStatus] [$inst isDoNotTouch] [lmap term [$inst getITerms] {$term getId}]"
}
foreach net [$block getNets] {
  set pins [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
  puts $out "net [$net getId] [$net getName] [$net getSigType] [$net isSpecial] [$net isDoNotTouch] $pins\
    [lmap term [$net getBTerms] {$term getName}]"
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "  guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach term [$block getBTerms] {
  puts $out "port [$term getId] [$term getName] [[$term getNet] getName] [$term getIoType]"
}
close $out
