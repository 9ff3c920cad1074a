# lsu_top global route to M7, timing on its parasitics and repair: reads INPUT_DB and the tile's Liberty from TILE_ABSTRACT, writes OUTPUT_DB
source [file dirname [info script]]/setup.tcl

set abstract [expr {[info exists ::env(TILE_ABSTRACT)] ? $::env(TILE_ABSTRACT) : "build/lsu_tile/abstract"}]
foreach corner $corners {
  read_liberty -corner $corner $abstract/lsu_tile_$corner.lib
}
set ::clock_tree_built 1
source $platform/setRC.tcl

# The constraints are read on the placement's estimate of the built trees, as
# in the tree stage, so that the port budgets count from the register nearest
# the mean arrival and the global router finds the clock nets, which keep to
# M4 to M7. Read after the global route (commit 69b41bb), they left the
# router no clock net ("Found 0 clock nets"): the trunk to tiles 4 to 7 took
# M2 and M3 in one run and M4 to M7 in another, and tiles 6 and 7 came out
# -38.9 and -35.6 ps from the top's mean at SS, against 30.
estimate_parasitics -placement
read_constraints $::env(SDC_FLOW)
# The ports' slew limit, as in placement
set_max_transition 320 [current_design]

# Signals route on M2 to M7 and the clocks on M4 to M7. Over the tiles only
# M7 is free, and it carries the buses between each tile's strip and the
# bank logic at the middle.
set_routing_layers -signal M2-M7 -clock M4-M7
# M7 has no pins and carries only the long buses, so it keeps more of its
# tracks than the layers below.
# M2 to M6 keep a quarter of their tracks for the detailed router. With
# 0.3, the first release run at 3be9028 stopped here (GRT-0116, 16 gcells
# over by one, after all 50 extra iterations) in the channel between tiles 1
# and 2 where it meets the strip: the last gcell column west of the strip
# offered 19 to 23 horizontal tracks to 20 to 24 nets, the strip's clamp and
# status nets and the cells that placement spreads into the channel's end.
# The whole die uses 18% of its tracks there. With 0.25 the same placement
# routed with no overflow after two extra iterations (+17.2 / +6.9 ps).
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.1
source [file dirname [info script]]/clock_rule.tcl
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_top_congestion.rpt -verbose

# Timing on global-route parasitics
estimate_parasitics -global_routing
set report [open $build/reports/5_1_top_global_route.txt w]
puts $report "before repair"
puts $report "wns_ps          [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns_ps          [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold_ps         [sta::format_time [sta::worst_slack_cmd min] 1]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/5_1_top_paths_before.txt

# Repair on the routed estimate
# Only the nets that repair touches are routed again.
global_route -start_incremental
# Slew and load keep a tenth in hand for the detailed route, and no net
# grows longer than lsu_top_wire.tcl allows.
source [file dirname [info script]]/lsu_top_wire.tcl
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $top_max_wire_length
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $kit_dont_use]
repair_timing -setup -setup_margin 5
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_top_congestion_repair.rpt
check_placed $build/reports/5_1_top_legal.txt
global_connect
check_supplies

estimate_parasitics -global_routing

# Repair again on the new routes, while anything falls short
# The route after repair moves wires that the repair counted on. In run
# lsu_top_restitch_a, tile 0's clock pin arrived 40 ps earlier at SS on the
# new routes, and the isolation register's path into that tile's req_ready
# fell from +13.4 to -34.1 ps. Each round repairs on the present routes,
# legalizes and routes the changed nets again.
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $report [format "round %d on the new routes: setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
  global_route -start_incremental
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $kit_dont_use]
  repair_timing -setup -setup_margin 5
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_1_top_congestion_repair_$round.rpt
  check_placed $build/reports/5_1_top_legal.txt
  global_connect
  check_supplies
  estimate_parasitics -global_routing
}
puts $report "after repair"
puts $report "wns_ps          [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns_ps          [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold_ps         [sta::format_time [sta::worst_slack_cmd min] 1]"
close $report
puts [read [open $build/reports/5_1_top_global_route.txt]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/5_1_top_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/5_1_top_hold_paths.txt
report_design_area

write_db $::env(OUTPUT_DB)
