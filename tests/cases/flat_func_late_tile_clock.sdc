# lsu_top functional mode with tile 3's clock entering late, for the fault
# case of the clock report: the root clock buffers inside u_tile_3 are derated
# to six times their own delay, early and late, so that tile's registers' mean
# arrival leaves the specification's 30 ps of the top's.
source [file join [file dirname [info script]] .. .. constraints lsu_top_func.sdc]

set late_loads [get_pins -of_objects [get_nets u_tile_3/core_clk] -filter "direction == input"]
if {![llength $late_loads]} {
  error "u_tile_3/core_clk drives no cell"
}
set late_cells [get_cells -of_objects $late_loads]
set_timing_derate -cell_delay -early 6.0 $late_cells
set_timing_derate -cell_delay -late 6.0 $late_cells
