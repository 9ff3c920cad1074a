# lsu_top power grid to M9: reads INPUT_DB, writes OUTPUT_DB
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tiles [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set tile_names [lmap inst $tiles {$inst getName}]

# Supplies
# Every standard cell is on the always-on VDD. The tiles' own VDD pins join
# the switched VDD_TILE, and all share VSS.
add_global_connection -net VDD_TILE -inst_pattern "^([join $tile_names |])$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_supplies
foreach inst $tiles {
  set net [[$inst findITerm VDD] getNet]
  if {$net eq "NULL" || [$net getName] ne "VDD_TILE"} {
    fail "[$inst getName]/VDD is not on VDD_TILE"
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TILE

# Geometry from the floorplan
set tile_left [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]]
set tile_right [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]]
set tile_bottoms [lsort -real [lmap inst $tiles {ord::dbu_to_microns [[$inst getBBox] yMin]}]]
set tile_height [ord::dbu_to_microns [[[lindex $tiles 0] getBBox] getDY]]
set tile_pitch [expr {[lindex $tile_bottoms 1] - [lindex $tile_bottoms 0]}]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Rails and straps of the always-on rows
# M6 straps come 12 to a tile pitch and are placed so that one VDD and VSS
# pair lies in the middle of every channel. Each channel's rows are fed by
# that pair from the margin's and the strip's M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}

set m6_pitch [expr {$tile_pitch / 12}]
set channel_middle [expr {[lindex $tile_bottoms 0] + $tile_height + ($tile_pitch - $tile_height) / 2}]
set m6_offset [expr {fmod($channel_middle - 0.288 - 0.048, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset -nets {VDD VSS}

# M7: switched rail over the tiles, always-on rail over the margin and strip
# Over the tile column the straps land on the tiles' M6 supply pins, one
# VDD_TILE and VSS pair about every 10.8 um, spread evenly over the tile.
set column_pairs [expr {round(($tile_right - $tile_left) / 10.8)}]
set m7_pitch [expr {($tile_right - $tile_left) / $column_pairs}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch \
  -offset [expr {$tile_left + $m7_pitch / 4 - 0.272}] -number_of_straps $column_pairs -nets {VDD_TILE VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 \
  -offset 0.8 -number_of_straps 1 -nets {VDD VSS}
set strip_pairs [expr {int(($die_width - $tile_right - 1.5) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 \
  -offset [expr {$tile_right + 1.5}] -number_of_straps $strip_pairs -nets {VDD VSS}

# M8 across the die, all three nets
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$tile_pitch / 12 - 1.6}] \
  -pitch [expr {$tile_pitch / 4}] -offset 2.0 -nets {VSS VDD VDD_TILE}

# M9: one pair every 8 um, so at least two straps of each rail lie under
# every 16 um bump pad
set column_pairs [expr {int(($tile_right - $tile_left - 2.0) / 8.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 \
  -offset [expr {$tile_left + 1.0}] -number_of_straps $column_pairs -nets {VDD_TILE VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 \
  -offset 1.2 -number_of_straps 1 -nets {VDD}
set strip_pairs [expr {int(($die_width - $tile_right - 2.0) / 8.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 \
  -offset [expr {$tile_right + 1.5}] -number_of_straps $strip_pairs -nets {VDD VSS}

# Vias
# V6 and V8 arrays at the tool's default pitch break the deck's cut spacing
# (45 nm on V6, 57 nm on V8), so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles' supply pins
# The tiles export their M6 straps as pins. The top's M7 straps land on them,
# with the same cut pitch as above.
# The core grid stops 1 um short of every tile. Straps that ran up to the
# tile's edge sat beside its M5 pins on the north edge and its M6 pins on the
# east and west edges, and left some of them without an access point.
define_pdn_grid -name tiles -macro -cells [lsort -unique [lmap inst $tiles {[$inst getMaster] getName}]] \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Checks
foreach net {VDD VDD_TILE VSS} {
  check_power_grid -net $net
}
check_supplies

write_db $::env(OUTPUT_DB)
