# lsu_top fill, final database and DEF, and timing on extracted parasitics: reads INPUT_DB and the tile's Liberty from TILE_ABSTRACT, writes OUTPUT_DB, OUTPUT_DEF and 6_top_final.spef
source [file dirname [info script]]/setup.tcl

set abstract [expr {[info exists ::env(TILE_ABSTRACT)] ? $::env(TILE_ABSTRACT) : "build/lsu_tile/abstract"}]
foreach corner $corners {
  read_liberty -corner $corner $abstract/lsu_tile_$corner.lib
}

# Plain fill only, of every Vt that the rows hold (one Vt alone stops on
# DPL-0050): decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_supplies
check_placed $build/reports/6_top_final_legal.txt

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# Timing, extracted, in the functional mode with scan_en free
set ::clock_tree_built 1
# The extracted parasitics are written for the hand-off and read back once for
# each corner, as in the tile's final stage. The constraints come after them,
# so that the port budgets count from the register nearest the mean arrival
# on the extracted trees, as in sign-off, and the parasitics are read again
# for the ports' loads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_top_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_top_final.spef
}
read_constraints $::env(SDC_FLOW)
foreach corner $corners {
  read_spef -corner $corner $build/6_top_final.spef
}
set report [open $build/reports/6_top_final.txt w]
puts $report "wns_ps          [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns_ps          [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold_ps         [sta::format_time [sta::worst_slack_cmd min] 1]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $report "cells           $cells (tiles, taps and fill aside)"
puts $report [format "slvt            %d (%.1f%% of cells)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2   %.0f (cells and taps)" $area]
close $report
puts [read [open $build/reports/6_top_final.txt]]

report_clock_skew -digits 1 > $build/reports/6_top_final_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/6_top_final_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/6_top_final_hold_paths.txt
