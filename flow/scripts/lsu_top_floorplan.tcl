# lsu_top floorplan: reads INPUT_NETLIST and the tile's LEF and Liberty from TILE_ABSTRACT, writes OUTPUT_DB
# The tile's LEF must be read before the netlist is linked, so this stage
# reads the kit itself where the other stages use setup.tcl.
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(LAYOUT_THREADS)
source [file dirname [info script]]/checks.tcl
set abstract [expr {[info exists ::env(TILE_ABSTRACT)] ? $::env(TILE_ABSTRACT) : "build/lsu_tile/abstract"}]

# Liberty, slow and fast
suppress_message STA 1212
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] name release
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${kit_corner}_nldm_$release
    }
  }
  read_liberty -corner $corner $abstract/lsu_tile_$corner.lib
}

# LEF and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract/lsu_tile.lef
read_verilog $::env(INPUT_NETLIST)
link_design lsu_top
read_constraints $::env(SDC_FUNC)

# Outline from the tile
# Every offset of a tile is a multiple of 0.192 um, the common pitch of the
# M4 to M7 tracks, so that the tiles' edge pins lie on the top's tracks.
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster lsu_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set track_step 0.192

set west_margin [expr {round(4.0 / $track_step) * $track_step}]
# The end margins carry tile 7's north pins, and tile 0's south pins, to the
# strip beside the top's own ring and scan pins. At 6 um the north margin
# overflowed on M2 and M4 beside the strip. At 8 um it overflowed at tile 7's
# north-east corner once each ring station took two samples of the counters
# (29 gcells over on M2 to M6), so the north margin is 10 um.
set end_margin [expr {round(8.0 / $track_step) * $track_step}]
set north_margin [expr {round(10.0 / $track_step) * $track_step}]
set tile_pitch [expr {ceil(($tile_height + 6.0) / $track_step - 1e-6) * $track_step}]
set channel [expr {$tile_pitch - $tile_height}]
# The strip's width is set by the wires that pass its middle. A global route
# of a 26 um strip counted 1,090 of them on M3, M5 and M7 (the request heads
# of the tiles on each side, the four response heads that every tile's return
# arbiter reads, their repair buffers and the local nets) and overflowed there.
# After the routing adjustments and the straps those layers give about 46
# tracks per um, so 34 um keeps the middle at 70% of its tracks.
set strip 34.0
set tile_east [expr {$west_margin + $tile_width}]
set die_width [expr {$tile_east + $strip}]
set die_height [expr {$end_margin + 7 * $tile_pitch + $tile_height + $north_margin}]
puts [format "outline %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $tile_width $tile_height $channel]

# The core sits 0.54 um inside the die, so the outer rails keep their vias
# and no supply strap reaches an edge pin.
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Tiles in one column, tile 0 at the south where the ring enters
set tiles [get_cells -filter "ref_name == lsu_tile" *]
if {[llength $tiles] != 8} {
  fail "expected 8 lsu_tile instances, found [llength $tiles]"
}
set tile_y {}
foreach tile $tiles {
  set name [get_full_name $tile]
  regexp {(\d+)$} $name -> index
  dict set tile_y $index [expr {$end_margin + $index * $tile_pitch}]
  place_macro -macro_name $name -location [list $west_margin [dict get $tile_y $index]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows outside the tiles, all on the always-on rail
# The rows stop 1 um short of each tile, where the grid's straps stop too,
# so that the router reaches the tiles' edge pins past the straps' ends. That
# leaves about 4 um of rows in every channel and 2.5 um in the west margin.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Rows in the channels and end margins start just west of the tiles' north
# pins. Cells that the placer had spread further west had their nets cross
# the tiles, where only M7 is free, and global routing overflowed over the
# whole column. The west margin keeps its rows.
set north_pin_x {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] >= [$tile_master getHeight] - 10} {
        lappend north_pin_x [$box xMin]
      }
    }
  }
}
if {[llength $north_pin_x] == 0} {
  fail "found no pins on the tile's north edge"
}
set open_from [ord::microns_to_dbu [expr {$west_margin + [ord::dbu_to_microns [tcl::mathfunc::min {*}$north_pin_x]] - 2.0}]]
set margin_end [ord::microns_to_dbu [expr {$west_margin - 1.0}]]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $open_from || [$box xMax] <= $open_from} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($margin_end - $x) / $site_width}]
  set east_x [expr {$x + (($open_from - $x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  incr trimmed
}
if {$trimmed == 0} {
  fail "no channel rows were trimmed"
}
puts [format "%d channel rows start at x = %.2f um" $trimmed [ord::dbu_to_microns $open_from]]

# a tap every 25 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# Pins
# Each tile's token channels sit beside it, inputs on the west edge and
# outputs on the east edge. The bank ports and both clocks face the strip's
# middle, the ring enters in the south and leaves in the north.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

proc port_bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

dict for {index bottom} $tile_y {
  set span "[format %.3f $bottom]-[format %.3f [expr {$bottom + $tile_height}]]"
  set west [concat [port_bits in_valid [expr {4 * $index}] 4] \
    [port_bits in_ready [expr {4 * $index}] 4] \
    [port_bits in_data [expr {128 * $index}] 128]]
  set east [concat [port_bits out_valid [expr {4 * $index}] 4] \
    [port_bits out_ready [expr {4 * $index}] 4] \
    [port_bits out_data [expr {128 * $index}] 128]]
  set_io_pin_constraint -pin_names [join $west] -region left:$span
  set_io_pin_constraint -pin_names [join $east] -region right:$span
}

set middle [expr {$die_height / 2}]
set bank_span "[format %.3f [expr {$middle - 45}]]-[format %.3f [expr {$middle + 45}]]"
set bank_ports [port_names {bank_* core_clk ring_clk}]
set_io_pin_constraint -pin_names [join $bank_ports] -region right:$bank_span
# The ring, reset and scan pins lie over the strip, whose logic they serve.
set strip_span "[format %.3f [expr {$tile_east + 1.0}]]-[format %.3f [expr {$die_width - 1.0}]]"
set south_ports [port_names {ring_in* core_rst_n ring_rst_n tile_rst_n tile_iso}]
set_io_pin_constraint -pin_names [join $south_ports] -region bottom:$strip_span
set north_ports [port_names {ring_out* scan_*}]
set_io_pin_constraint -pin_names [join $north_ports] -region top:$strip_span

place_pins -hor_layers {M4 M6} -ver_layers {M5}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  fail "pins left unplaced: [lrange $unplaced 0 9]"
}

# Strip beside each tile
# Each tile's clamps, port skid, return register, drain count and ring
# station are held to the half of the strip next to the tile's east pins.
# The groups find their registers and clamps by name, and the logic between
# them follows. The outer half stays free for the bank logic in the middle
# and for port and repair buffers, which belong to no group. A region for
# the bank registers was tried and left out, because the crossbar's unnamed
# logic and the bank ports' buffers were then shut out of the strip's middle.
set group_width 10.0
dict for {index bottom} $tile_y {
  set region [odb::dbRegion_create $block tile_${index}_strip]
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$tile_east + 1.0}]] \
    [ord::microns_to_dbu [expr {$bottom - $channel / 2}]] \
    [ord::microns_to_dbu [expr {$tile_east + $group_width}]] \
    [ord::microns_to_dbu [expr {$bottom + $tile_height + $channel / 2}]]
  set group [odb::dbGroup_create $region tile_${index}_strip]
  set members [format {^(u_isolation_%1$d\.|u_crossbar\.g_(port|return)\\?\[%1$d\\?\]\.|g_station\\?\[%1$d\\?\]\.)} $index]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $members $name] && ![string match *u_clamp_in_ready* $name]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    fail "no instances found for tile $index's strip group"
  }
  puts "tile $index strip group: $count instances"
}

check_constraints $build/reports/2_1_floorplan_checks.txt
report_design_area
write_db $::env(OUTPUT_DB)
