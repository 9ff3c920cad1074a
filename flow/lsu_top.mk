# Tile array top; the tile enters as a black box and later as its abstract
TOP := lsu_top
RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BLACKBOXES := lsu_tile
SDC_FUNC := constraints/lsu_top_func.sdc
SDC_SHIFT := constraints/lsu_top_shift.sdc
SDC_TILES_OFF := constraints/lsu_top_tiles_off.sdc
SDC_FLOW := constraints/lsu_top_flow.sdc
# sourced by every mode's constraints
LEVEL_COMMON := constraints/lsu_top_common.sdc

# threads of every layout stage, leaving three cores for the tile's sign-off
# and simulations beside the top's route
LEVEL_LAYOUT_THREADS := 12

# tile views for the floorplan and placement
export TILE_ABSTRACT := build/lsu_tile/abstract
TILE_VIEWS := $(TILE_ABSTRACT)/lsu_tile.lef $(TILE_ABSTRACT)/lsu_tile_ss.lib $(TILE_ABSTRACT)/lsu_tile_ff.lib \
  $(TILE_ABSTRACT)/lsu_tile_ss_insertion.txt $(TILE_ABSTRACT)/lsu_tile_ff_insertion.txt
