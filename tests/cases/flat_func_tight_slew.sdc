# lsu_top functional mode with a slew limit of 150 ps on the whole design,
# below the slews that the routed top has, for the flat timing fault case
source [file join [file dirname [info script]] .. .. constraints lsu_top_func.sdc]
set_max_transition 150 [current_design]
