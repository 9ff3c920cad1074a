# Load-store tile, hardened once and placed eight times in lsu_top
TOP := lsu_tile
RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
BLACKBOXES :=
SDC_FUNC := constraints/lsu_tile_func.sdc
SDC_SHIFT := constraints/lsu_tile_shift.sdc
