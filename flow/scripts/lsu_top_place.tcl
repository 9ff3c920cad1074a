# lsu_top timing repair and detailed placement: reads INPUT_DB and the tile's Liberty from TILE_ABSTRACT, writes OUTPUT_DB and reports/3_top_place_*.txt
source [file dirname [info script]]/setup.tcl

set abstract [expr {[info exists ::env(TILE_ABSTRACT)] ? $::env(TILE_ABSTRACT) : "build/lsu_tile/abstract"}]
foreach corner $corners {
  read_liberty -corner $corner $abstract/lsu_tile_$corner.lib
}
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
read_constraints $::env(SDC_FLOW)
check_constraints $build/reports/3_top_place_checks.txt

# Design-wide slew limit for repair
# The kit's cells carry their 320 ps limit on their own pins, but the ports
# have none, so repair never saw the slew at a port: in run
# lsu_top_restitch_f the last 210 um of the scan_out[32] net, from a
# long-wire buffer to its port at the north edge, reached 332 ps at SS after
# the detailed route. The limit is set here, from placement repair on, and
# not in the flow's constraints: global placement reads those, and in run
# lsu_top_restitch_g, whose global placement read the limit there, cells
# crowded into the east end of the channel between tiles 1 and 2 (207 cells
# in 8 by 18 um), where the global route was left with 135 overflows. The
# tile's pins, which have no limit in the tile's Liberty, are judged against
# the same figure.
set_max_transition 320 [current_design]

# Repair
# SLVT is opened to setup repair only, for the clamps, port buffers and the
# bank arbiters' round trip that LVT cannot close.
estimate_parasitics -placement
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $kit_dont_use]
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Detailed placement
detailed_placement
optimize_mirroring
check_placed $build/reports/3_top_place_legal.txt
global_connect
check_supplies

# Setup in the functional mode at the slow corner
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $build/reports/3_top_place.txt w]
puts $report "wns_ps          [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns_ps          [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "cells           $cells (tiles and taps aside)"
puts $report [format "slvt            %d (%.1f%% of cells)" $slvt [expr {100.0 * $slvt / $cells}]]
close $report
puts [read [open $build/reports/3_top_place.txt]]

report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build/reports/3_top_place_endpoints.txt
report_checks -corner ss -path_delay max -path_group core_clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/3_top_place_paths.txt
report_design_area

write_db $::env(OUTPUT_DB)
