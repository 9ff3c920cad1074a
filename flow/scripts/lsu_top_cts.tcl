# lsu_top clock trees, timing repair at both corners and detailed placement: reads INPUT_DB and the tile's Liberty from TILE_ABSTRACT, writes OUTPUT_DB
source [file dirname [info script]]/setup.tcl

set abstract [expr {[info exists ::env(TILE_ABSTRACT)] ? $::env(TILE_ABSTRACT) : "build/lsu_tile/abstract"}]
foreach corner $corners {
  read_liberty -corner $corner $abstract/lsu_tile_$corner.lib
}
read_constraints $::env(SDC_FLOW)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than the
# M5 that the trees' long wires take (19 ohm/um).
set_wire_rc -clock -layer M5

# Trees
# Both trees are built in one pass. The tree builder takes each tile's
# insertion delay from the max_clock_tree_path of its Liberty and drives the
# tile's clock pin that much earlier than the top's own registers.
unset_dont_use [get_lib_cells BUFx12_ASAP7_75t_R]
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

# Far sinks of a leaf, each group on a buffer of its own
source [file dirname [info script]]/clock_far_sinks.tcl
split_far_sinks 25 20 $build/reports/4_top_cts_far_sinks.txt
set_dont_use [get_lib_cells BUFx12_ASAP7_75t_R]
detailed_placement

# Port budgets follow the trees' mean arrival, so the constraints are read
# again once clocks are propagated, on the trees' estimated wires. Read
# before any parasitics, the budgets counted from a register chosen on
# wireless arrivals, and input holds read 6 to 10 ps better in the flow than
# in sign-off (release run at d7343a0: tile_rst_n +6.4 ps in the flow, -3.4 in
# sign-off). The estimate is made again after, for the ports' loads.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FLOW)
check_constraints $build/reports/4_top_cts_checks.txt
# The ports' slew limit, as in placement
set_max_transition 320 [current_design]
estimate_parasitics -placement

# Tile clock pins against the top's registers
# A tile's registers see its pin's arrival plus its insertion delay, which
# should equal the mean arrival at the top's core_clk registers. The
# insertion is looked up at the slew that this timing sees at the pin, in the
# table that the tile's abstract measured with the pin timed as here, on the
# view's lumped capacitance. The single figure that the views gave before,
# taken from an ideal 60 ps ramp at the tile's port, put every tile 7.1 to
# 7.6 ps later at SS than flat timing did (run lsu_tile_insertion).
source [file dirname [info script]]/tile_insertion.tcl

proc tile_register_offsets {corner} {
  set mean [mean_clock_arrival core_clk $corner]
  set offsets {}
  foreach tile_pin [get_pins u_tile_*/core_clk] {
    set arrivals [::clock_arrival::at_vertex [lindex [$tile_pin vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
    # Right after the tree builder a pin can sit on a long estimated wire
    # (547 ps at SS in one build), beyond the table, so the lookup here takes
    # the table's nearest end. The stage after the route looks up the real
    # slew and fails outside the table.
    lassign [tile_insertion_slews $corner] first last
    set slew [tile_pin_slew_ps $tile_pin $corner]
    set insertion [tile_insertion_ps $corner [expr {min(max($slew, $first), $last)}]]
    dict set offsets [get_full_name $tile_pin] \
      [list $arrival $slew $insertion [expr {$arrival + $insertion - $mean}]]
  }
  return $offsets
}

proc report_tile_clocks {file} {
  global corners
  set channel [open $file w]
  foreach corner $corners {
    puts $channel [format "%s  top registers' mean arrival %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
    set offsets [tile_register_offsets $corner]
    foreach pin [lsort [dict keys $offsets]] {
      lassign [dict get $offsets $pin] arrival slew insertion offset
      puts $channel [format "  %-18s pin %7.1f ps  slew %5.1f ps  insertion %6.1f ps  registers %7.1f ps  off the mean %+6.1f ps" \
        $pin $arrival $slew $insertion [expr {$arrival + $insertion}] $offset]
    }
  }
  close $channel
  puts [read [open $file]]
}
report_tile_clocks $build/reports/4_top_cts_tiles_built.txt

# Tile clock balance
# The tree builder balances the tiles' pins against the registers on its own
# wire estimate, which left the tiles' registers 20 to 100 ps after the top's
# mean at SS. The register tree's root net gets buffers until the mean
# reaches the latest tile, and every earlier tile then gets buffers at its
# pin until it lands on the mean.
proc tile_offsets {} {
  dict map {tile_pin figures} [tile_register_offsets ss] {lindex $figures 3}
}

set register_root [get_nets core_clk_regs]
for {set step 0} {$step < 12} {incr step} {
  set latest [tcl::mathfunc::max {*}[dict values [tile_offsets]]]
  if {$latest < 8} break
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net $register_root -buffer_name clock_balance_regs_$step
  estimate_parasitics -placement
}
for {set step 0} {$step < 12} {incr step} {
  set early {}
  dict for {tile_pin offset} [tile_offsets] {
    if {$offset < -12} {
      lappend early $tile_pin
    }
  }
  if {![llength $early]} break
  foreach tile_pin $early {
    regexp {u_tile_(\d+)} $tile_pin -> index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $tile_pin] -buffer_name clock_balance_tile_${index}_$step
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Isolation registers' clock
# The isolation registers stay on the leaves that the far-sink split gives
# them. Moving each one stage up the tree, onto its leaf buffer's input net
# (run lsu_top_closure_b), put it on a trunk net: its clock pin saw 110 ps at
# TT against sign-off's 60 ps clock-slew limit. With the clamp-enable trees
# built at placement, their paths kept 207 to 375 ps of setup slack in that
# run, so an early clock buys nothing. Their arrivals are reported against
# the mean, which the port-skew bound of 62.5 ps limits.
proc rising_arrival_ss {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk ss]} {
    fail "no core_clk arrival at SS on [get_full_name $pin]"
  }
  sta::time_sta_ui [dict get $arrivals core_clk ss]
}

set iso_report [open $build/reports/4_top_cts_isolation_clock.txt w]
set mean [mean_clock_arrival core_clk ss]
foreach register [get_cells u_isolation_*.iso_q*] {
  set name [get_full_name $register]
  set arrival [rising_arrival_ss [get_pins $name/CLK]]
  set net [[[ord::get_db_block] findITerm $name/CLK] getNet]
  puts $iso_report [format "%-32s on %-28s %7.1f ps (%+.1f) against the mean %.1f ps" \
    $name [$net getName] $arrival [expr {$arrival - $mean}] $mean]
}
close $iso_report
puts [read [open $build/reports/4_top_cts_isolation_clock.txt]]
detailed_placement
estimate_parasitics -placement
report_tile_clocks $build/reports/4_top_cts_tiles.txt
report_clock_skew -digits 1 > $build/reports/4_top_cts_skew.txt

# Repair
# Both corners are loaded, so setup is repaired at SS and hold at FF in one
# pass. The hold margin covers the gap between these estimates and extracted
# wires, and the few ps that hold inside a tile reads worse in flat timing.
source [file dirname [info script]]/lsu_top_wire.tcl
repair_design -max_wire_length $top_max_wire_length
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $kit_dont_use]
repair_timing -setup -setup_margin 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 12

# No mirroring pass: in two builds at 8 threads from one placement it flipped
# two ring-clock buffers one way in one and the other way in the other.
detailed_placement
check_placed $build/reports/4_top_cts_legal.txt
global_connect
check_supplies

# Reports
estimate_parasitics -placement
set report [open $build/reports/4_top_cts.txt w]
puts $report "wns_ps          [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns_ps          [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold_ps         [sta::format_time [sta::worst_slack_cmd min] 1]"
close $report
puts [read [open $build/reports/4_top_cts.txt]]
report_tile_clocks $build/reports/4_top_cts_tiles.txt
report_clock_skew -digits 1 >> $build/reports/4_top_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/4_top_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/4_top_cts_hold_paths.txt
report_design_area

write_db $::env(OUTPUT_DB)
