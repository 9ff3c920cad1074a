# Load-store tile, hardened once and placed eight times in lsu_top
TOP := lsu_tile
RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
BLACKBOXES :=
SDC_FUNC := constraints/lsu_tile_func.sdc
SDC_SHIFT := constraints/lsu_tile_shift.sdc

# views for the top
# The setup and hold arcs are timed again with the tile's derates, and the
# clock pin gets the slew that the top's tree gives it at each corner (59,
# 38 and 27 ps at SS, TT and FF in run lsu_top_restitch_i).
VIEW_CHECKS := 1
VIEW_CLOCK_SLEW := ss:60 tt:38 ff:27
