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

# Port buffers at their ports
# Global placement leaves an output port's buffer where its timing pulls it,
# which for the last chains' scan_out ports at the north edge is by their
# last scan register: in runs lsu_top_restitch_f and _h, scan_out_buffer_32
# to _35 lay 88 to 360 um from their ports, and the net from the last
# long-wire buffer to the port reached 332 ps (f, after the detailed route)
# and 403 ps (h, at global route) at SS, which no repair round mended. A
# buffer more than 50 um from its port moves beside it, inside the core, so
# that the long wire ends on the buffer's input, whose Liberty limit repair
# honours, and the port sees a few um of wire. Legalization below puts it
# on a site. An input port's buffer, where the port drives one buffer alone,
# is held to the same rule, so that its long wire starts on the buffer's
# output. The moves are listed in reports/3_top_place_port_buffers.txt.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moves [open $build/reports/3_top_place_port_buffers.txt w]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set port [$bterm getBBox]
  set px [expr {([$port xMin] + [$port xMax]) / 2}]
  set py [expr {([$port yMin] + [$port yMax]) / 2}]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend buffers [$iterm getInst]
    } elseif {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[$bterm getIoType] eq "INPUT" && ([llength $buffers] != 1
      || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]])} {
    continue
  }
  foreach inst $buffers {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$distance <= 50 * $dbu} {
      continue
    }
    set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    puts $moves [format "%s %s: %.1f um from its port, moved from %.3f %.3f to %.3f %.3f" \
      [$inst getName] [$bterm getName] [expr {double($distance) / $dbu}] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts $moves "moved $moved port buffers"
close $moves
puts "moved $moved port buffers to their ports"

# Clamp-enable trees
source [file dirname [info script]]/iso_enable_tree.tcl
build_iso_enable_trees $build/reports/3_top_place_iso_enable.txt

# Scan-enable tree
source [file dirname [info script]]/scan_enable_tree.tcl
build_scan_enable_tree $build/reports/3_top_place_scan_enable.txt

# Repair
# SLVT is opened to setup repair only, for the clamps, port buffers and the
# bank arbiters' round trip that LVT cannot close.
estimate_parasitics -placement
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
source [file dirname [info script]]/lsu_top_wire.tcl
repair_design -max_wire_length $top_max_wire_length
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $kit_dont_use]
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Detailed placement
# No mirroring pass, as in the tree stage, where it did not repeat.
detailed_placement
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
report_checks -corner ss -path_delay max -from [get_cells u_isolation_*.iso_q*] -path_group core_clk -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/3_top_place_iso_paths.txt
report_design_area

write_db $::env(OUTPUT_DB)
