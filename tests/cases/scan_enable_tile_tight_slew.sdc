# Load-store tile in scan shift with a slew limit of 50 ps, below the slews of
# the tile's scan_en tree, for the scan enable timing fault case
source [file join [file dirname [info script]] .. .. constraints lsu_tile_shift.sdc]
set_max_transition 50 [current_design]
