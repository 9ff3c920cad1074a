# Deliberate test fault: moves one out_valid pin of the placed tile from the
# east edge to the west edge, so that the floorplan check must fail on it.
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]

foreach bterm [$block getBTerms] {
  if {[string match out_valid* [$bterm getName]]} {
    break
  }
}
puts "moving [$bterm getName] to the west edge"
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [$box getTechLayer]
set y [$box yMin]
set height [expr {[$box yMax] - $y}]

foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]
$bpin setPlacementStatus PLACED

write_db $::env(OUTPUT_DB)
