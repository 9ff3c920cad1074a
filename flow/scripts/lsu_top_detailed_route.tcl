# lsu_top detailed route to M7: reads INPUT_DB, writes OUTPUT_DB
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build/reports/5_2_top_detailed_route_drc.rpt -droute_end_iter 64 -verbose 1

source [file dirname [info script]]/route_repair.tcl
set violations [repair_routing $build/reports/5_2_top_detailed_route_drc.rpt [detailed_route_num_drvs] 3]
set report [open $build/reports/5_2_top_detailed_route.txt w]
puts $report "violations      $violations"
close $report
puts [read [open $build/reports/5_2_top_detailed_route.txt]]
if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT_DB)]_violations.odb
  fail "$violations routing violations left, see $build/reports/5_2_top_detailed_route_drc.rpt"
}

write_db $::env(OUTPUT_DB)
