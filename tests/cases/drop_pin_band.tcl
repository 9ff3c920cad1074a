# Deliberate test fault: removes the M6 obstruction over the placed tile's
# north pin band, so that the floorplan check must fail on it.
read_db $::env(DB)
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} {
  puts "expected one M6 obstruction, removed $removed"
  exit 1
}
puts "removed the north pin band's M6 obstruction"
write_db $::env(OUTPUT_DB)
