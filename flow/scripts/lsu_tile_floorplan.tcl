# Tile floorplan: outline, rows, taps and pins
source [file dirname [info script]]/setup.tcl

read_constraints $::env(SDC_FUNC)
check_constraints $build/reports/floorplan_check_setup.txt

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area to place
# Registers become SDFHx1 after this stage, except the first stages of the
# synchronizers, so the scan flops' area counts here.
set plain [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan [$db findMaster SDFHx1_ASAP7_75t_R]
set cell_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$master eq $plain && ![string match *stage1_q* [$inst getName]]} {
    incr scan_flops
  }
}
set scan_growth [expr {$scan_flops * double([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]

# outline
# The die is twice as wide as tall. The core sits 0.54 um inside it on every
# side, so the M5 and M6 straps, which end at the core, never meet a pin.
# Taps come every 25 um along each row with one at each end. The clock tree
# and timing repair are allowed 13% on top. That is what a tile with its
# chains stitched along the clock leaves grew by at global route, counted
# against the area estimated here. Stitched by location, the chains took
# hold buffers on most links, and an allowance of 18% routed at 59.9%.
set utilization 0.58
set allowance 1.13
set margin 0.54
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set core_height 50.0
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (2 + int(2 * ($core_height + 2 * $margin) / 25.0))}]
  set target [expr {($cell_area + $scan_growth + $taps * $tap_area) * $allowance / $utilization}]
  set die_height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $target))) / 4}]
  set core_height [expr {$die_height - 2 * $margin}]
}
set rows [expr {int(ceil($core_height / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# taps, by the platform's rule
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins
# Tokens enter on the west edge and leave on the east edge with both memory
# ports, so the east edge carries about 260 pins. They alternate between M4
# and M6 to double the pitch on each layer. Control, status, clock, reset and
# scan pins sit on M5 at the east end of the north edge, beside the issue queue
# and the status block.
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

proc channel_ports {prefix channel} {
  set names [list ${prefix}_valid\[$channel\] ${prefix}_ready\[$channel\]]
  for {set bit [expr {32 * $channel}]} {$bit < 32 * ($channel + 1)} {incr bit} {
    lappend names ${prefix}_data\[$bit\]
  }
  return $names
}

set pin_length 0.3

# Place the named pins in order along one edge, from start to end in um.
# Each pin is 0.3 um long and as wide as its layer's wire (0.024 um on M4 and
# M5, 0.032 um on M6), on a track, so that a wire that runs into it along the
# track makes one rectangle with it. The layers are RECTONLY and keep a table
# of widths: pins 0.032 um wide on M4 and M5 left "Rect Only" markers where a
# wire met a pin end on.
proc place_edge {names edge start end layers} {
  global die_width die_height
  set tech [[ord::get_db] getTech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($end - $start) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set along [expr {$start + $index * $step}]
    switch $edge {
      west  { set location [list 0 $along]; set size [list $::pin_length $width] }
      east  { set location [list $die_width $along]; set size [list $::pin_length $width] }
      north { set location [list $along $die_height]; set size [list $width $::pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set west {}
foreach channel {0 1 2 3} {
  lappend west {*}[channel_ports in $channel]
}
place_edge $west west 1.0 [expr {$die_height - 1.0}] {M4 M6}

# east edge, south to north: out channels 0 and 1, response, request, out channels 2 and 3
set east [concat [channel_ports out 0] [channel_ports out 1] \
  [ports rsp_valid rsp_tag* rsp_data*] [ports req_valid req_ready req_tag* req_addr*] \
  [channel_ports out 2] [channel_ports out 3]]
place_edge $east east 1.0 [expr {$die_height - 1.0}] {M4 M6}

set north [concat [ports stat_issued* stat_merged* stat_error stat_ack stat_req cfg_req cfg_load cfg_region*] \
  [ports rst_n scan_en scan_in* scan_out* core_clk]]
set north_step 0.192
place_edge $north north [expr {$die_width - 1.0 - $north_step * ([llength $north] - 1)}] [expr {$die_width - 1.0}] {M5}

# Pin bands: along each pinned edge the top is given room above the pins.
# M6 is kept free of the tile's own wires over the north band (die edge to
# core). Over the east and west pins M5 is kept free from the die's edge to
# one M5 pitch past the pins' inner ends; the rest of the margin stays open
# on M5, because about 46 of the M6 pins there face an M6 strap at the core's
# edge and reach the core only by a via down to M5 between the two. (With M5
# closed over the whole margin the tile's detailed route stalled at 33 to 35
# violations.) The abstract shows the top these bands as they are.
set tech [$db getTech]
set side_clear [expr {$pin_length + double([[$tech findLayer M5] getPitch]) / $dbu}]
proc band_block {layer x0 y0 x1 y1} {
  global block dbu tech
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
band_block M6 0 [expr {$die_height - $margin}] $die_width $die_height
band_block M5 0 0 $side_clear $die_height
band_block M5 [expr {$die_width - $side_clear}] 0 $die_width $die_height

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  fail "pins left unplaced: $unplaced"
}

# report
set tap_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_WELLTAP]]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um         %.3f x %.3f (%d rows)" [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}] $rows]
puts $report [format "cell_area_um2   %.1f synthesized, %.1f more as scan flops (%d)" $cell_area $scan_growth $scan_flops]
puts $report [format "taps            %d" $tap_count]
puts $report [format "utilization     %.1f%% now, %.1f%% with the allowance" \
  [expr {100 * ($cell_area + $scan_growth + $tap_count * $tap_area) / $core_area}] \
  [expr {100 * ($cell_area + $scan_growth + $tap_count * $tap_area) * $allowance / $core_area}]]
puts $report "pins            west [llength $west], east [llength $east], north [llength $north]"
close $report
puts [read [open $build/reports/floorplan.txt]]

write_db $::env(OUTPUT_DB)
