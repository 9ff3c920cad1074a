# lsu_top port buffers and global placement: reads INPUT_DB and the tile's Liberty from TILE_ABSTRACT, writes OUTPUT_DB
source [file dirname [info script]]/setup.tcl

set abstract [expr {[info exists ::env(TILE_ABSTRACT)] ? $::env(TILE_ABSTRACT) : "build/lsu_tile/abstract"}]
foreach corner $corners {
  read_liberty -corner $corner $abstract/lsu_tile_$corner.lib
}
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
# The flow's constraints leave scan_en free, so that it gets its port buffer
# and its tree like any other input. The scan inputs are open until the
# chains are stitched, so the constraints are checked only after that.
read_constraints $::env(SDC_FLOW)

# No cell in the channels' east ends
# The rows of the channels and end margins lose their last 10 um west of the
# tiles' east edge, and the 1 um beyond it, so the strip's rows begin 1 um
# east of the tiles here as beside them. Every net of a tile's 116 north
# pins passes that end of its channel on its way to the strip, and the
# placer had filled the rows there with the strip's own registers and
# buffers (80 cells east of x = 120 um in the channel between tiles 2 and 3,
# 78 to 108 in the others), whose nets crossed the same gcells: the first
# build of the stations' sample reset stopped at its global route with 97
# overflows there, up to 35 nets on 26 horizontal tracks. The north pins'
# nets need no cell in the channel.
# The rows are cut here, after the grid: cut in the floorplan, they left
# the grid generator a channel between tiles 6 and 7 whose rails it could
# not connect (PDN-0179), and a placement blockage there made global
# placement diverge (GPL-0304). The grid's rails stay where they are, and
# the taps in the cut part go with the rows.
set block [ord::get_db_block]
set tile_east [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMax] : [continue]}
}]]
set clear_from [expr {$tile_east - [ord::microns_to_dbu 10.0]}]
set strip_from [expr {$tile_east + [ord::microns_to_dbu 1.0]}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $clear_from || [$box xMax] <= $strip_from} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($clear_from - $x) / $site_width}]
  set east_x [expr {$x + (($strip_from - $x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_channel $site $x $y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_strip $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  incr cut
}
if {$cut == 0} {
  fail "no channel row reaches the strip"
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $clear_from && [$box xMin] < $strip_from} {
    set inside 1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      odb::dbInst_destroy $inst
      incr taps
    }
  }
}
puts [format "%d channel and margin rows stop at x = %.2f um, the strip's at x = %.2f um; %d taps removed with them" \
  $cut [ord::dbu_to_microns $clear_from] [ord::dbu_to_microns $strip_from] $taps]

# Port buffers
# Every switching port gets a buffer of its own, so that the port budgets
# hold whatever the outside drives or loads. Those of the token inputs land
# in the west margin beside their tile.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Global placement
# The always-on rows are mostly empty, so the density target only keeps
# cells from crowding the strip's middle around the bank ports.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

write_db $::env(OUTPUT_DB)
