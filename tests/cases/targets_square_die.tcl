# Deliberate test fault: makes the tile's die square by raising its north edge,
# so that the target check must fail on the aspect ratio.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
puts "die now [$die dx] x [[$block getDieArea] dy]"

write_db $::env(OUTPUT_DB)
