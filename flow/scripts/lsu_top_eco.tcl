# lsu_top timing ECO on the routed database: reads INPUT_DB and the tile's Liberty from TILE_ABSTRACT, writes OUTPUT_DB
# The detailed route is timed on extracted parasitics. Where setup or hold
# falls short of the margins below, or a slew or load comes within 3% of its
# limit, a round of repair runs on those parasitics. Only the new and resized
# cells are legalized (the rest stay locked), and only the nets on a new,
# resized or moved cell lose their wires and are routed again, so the clock
# trees and every other net keep the route of the stage before. The result
# is extracted and judged again, for up to three rounds.
# The extraction runs in a session of its own on the database as written.
# Done in this session it dropped the router's patches from the wires in
# memory, and the route of the changed nets around them rose to 490,585
# violations in its first iteration (run lsu_top_bands_b), so the stage took
# up every signal wire instead, and setup moved by up to 27 ps in a round
# that repaired 50 nets (run lsu_top_closure_a).
# New nets have no parasitics until the next extraction, so repair_design
# sizes their buffers as if they had no wire: in run lsu_top_restitch_c one
# such net came out of the first round 4% over the slew limit, which the
# next round mends. The first round also sizes the drivers of the tiles'
# clock pins (clock_balance.tcl). A database that meets the margins and needs
# no such size is copied unchanged.
# When the margins are not met after the last round, the stage keeps the
# database of the round that was best as measured: fewest pins over their
# limit, then the larger of the setup and hold shortfalls the smaller. The
# threshold-flavor ECO after it judges that database.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_repair.tcl
source [file dirname [info script]]/route_access.tcl
source [file dirname [info script]]/tile_insertion.tcl
source [file dirname [info script]]/clock_balance.tcl

set abstract [expr {[info exists ::env(TILE_ABSTRACT)] ? $::env(TILE_ABSTRACT) : "build/lsu_tile/abstract"}]
foreach corner $corners {
  read_liberty -corner $corner $abstract/lsu_tile_$corner.lib
}
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
# the global route's adjustments (lsu_top_global_route.tcl says why 0.25)
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.1

# A round of repair starts when setup or hold falls under these margins, or
# a slew or load comes within 3% of its limit, and repairs to the larger
# targets below, a few ps in hand against sign-off's own extraction.
set setup_margin 3
set hold_margin 3
set setup_target 5
set hold_target 6
set max_rounds 3

proc slacks {} {
  list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]
}

set report [open $build/reports/5_3_top_eco.txt w]

# Pins over their slew or load limit times a factor. The tile's pins have no
# limit in its Liberty, so a design-wide limit would judge them alone: they
# are left out here as sign-off leaves them out.
proc electrical_violations {factor} {
  set_max_transition [expr {320 * $factor}] [current_design]
  set text ""
  tee -variable text {report_check_types -max_slew -max_capacitance -violators}
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]
        && ![string match u_tile_*/* $pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set block [ord::get_db_block]
# measured state of each round: the database it was measured on, then
# pins over their limit and the worst shortfall against the margins
set states [dict create]
set measured $::env(INPUT_DB)
for {set round 0} {1} {incr round} {
  extracted_from $measured $build/5_3_top_eco_round$round.spef
  # The constraints are read on the first extraction, so that the port
  # budgets count from the register nearest the mean arrival on the routed
  # trees, as in sign-off; read before it, they counted from wireless
  # arrivals (release run at d7343a0: tile_rst_n hold +6.4 ps here, -3.4 ps
  # in sign-off). OpenSTA can't replace a budget's reference, so later
  # rounds keep it; each round reports how far it lies from the mean.
  if {$round == 0} {
    read_constraints $::env(SDC_FLOW)
    foreach corner $corners {
      read_spef -corner $corner $build/5_3_top_eco_round0.spef
    }
  }
  lassign [slacks] setup hold
  set near [electrical_violations 0.97]
  set over [llength [electrical_violations 1.0]]
  set shortfall [expr {max($setup_margin - [sta::time_sta_ui $setup], $hold_margin - [sta::time_sta_ui $hold])}]
  dict set states $round [list $measured $over $shortfall]
  puts $report "round $round"
  puts $report "wns_ps          [sta::format_time $setup 1]"
  puts $report "tns_ps          [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $report "hold_ps         [sta::format_time $hold 1]"
  puts $report "near limit      [llength $near] pins within 3% of their slew or load limit $near"
  puts $report "over limit      $over pins"
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner $corners {
      puts $report [format "budget reference %s %s at %s: %+.1f ps from the mean" $clock [get_full_name $pin] $corner \
        [expr {[sta::time_sta_ui [dict get $rising $clock $corner]] - [mean_clock_arrival $clock $corner]}]]
    }
  }
  flush $report
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/reports/5_3_top_eco_hold_$round.txt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/5_3_top_eco_setup_$round.txt

  # Cells before the repair, by name: master and location
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental

  # The first round also sizes the drivers of the tiles' clock pins, and
  # routes them with its repairs.
  set tile_clock_resized 0
  if {$round == 0} {
    report_offsets $report "tile clock pins"
    set tile_clock_resized [size_tile_drivers $report]
  }
  if {[sta::time_sta_ui $setup] >= $setup_margin && [sta::time_sta_ui $hold] >= $hold_margin && ![llength $near]
      && !$tile_clock_resized} {
    global_route -end_incremental -congestion_report_file $build/reports/5_3_top_eco_congestion_$round.rpt
    puts $report "margins met"
    break
  }
  if {$round == $max_rounds} {
    global_route -end_incremental -congestion_report_file $build/reports/5_3_top_eco_congestion_$round.rpt
    puts $report "margins not met after $max_rounds rounds"
    break
  }

  # Slew and load are judged on the extracted route, as in sign-off, so
  # repair keeps only the trigger's 3% in hand: with a tenth, the first round
  # of run lsu_top_sample_reset_b buffered 25 nets in the strip where 18 pins
  # had come within 3%, and the route of the new nets stood at 416 shorts.
  repair_design -slew_margin 3 -cap_margin 3
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $kit_dont_use]
  repair_timing -setup -setup_margin $setup_target
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  # Hold buffers keep the setup target: without it, round 2 of run
  # lsu_top_closure_c left setup at -0.4 ps.
  repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placed $build/reports/5_3_top_eco_legal.txt
  global_connect

  # Nets on a cell that is new, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts $report "repair: [dict size $touched] nets with new or moved pins, [llength $locked] cells held in place"
  global_route -end_incremental -congestion_report_file $build/reports/5_3_top_eco_congestion.rpt
  set taken 0
  set clock_nets 0
  dict for {name net} $touched {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr clock_nets
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts $report "wires taken up  $taken nets, $clock_nets of them clock nets"
  check_supplies

  route_near_pins $build/reports/5_3_top_eco_drc.rpt
  set violations [repair_routing $build/reports/5_3_top_eco_drc.rpt [detailed_route_num_drvs] 3]
  puts $report "violations      $violations"
  if {$violations > 0} {
    close $report
    write_db [file rootname $::env(OUTPUT_DB)]_violations.odb
    fail "$violations routing violations left after ECO round [expr {$round + 1}], see $build/reports/5_3_top_eco_drc.rpt"
  }
  # written before the next extraction, which drops the router's patches
  set measured [file rootname $::env(OUTPUT_DB)]_round[expr {$round + 1}].odb
  write_db $measured
}

# The database to keep: the last one where the margins were met, else the
# best measured. It is copied from its file, since the design in memory
# may be a later round's.
set kept $round
if {$round == $max_rounds} {
  foreach candidate [dict keys $states] {
    lassign [dict get $states $candidate] - over shortfall
    lassign [dict get $states $kept] - kept_over kept_shortfall
    if {$over < $kept_over || ($over == $kept_over && $shortfall < $kept_shortfall)} {
      set kept $candidate
    }
  }
}
lassign [dict get $states $kept] source over shortfall
puts $report [format "kept            round %d (%d pins over their limit, worst shortfall %.1f ps against the margins), from %s" \
  $kept $over $shortfall [file tail $source]]
close $report
puts [read [open $build/reports/5_3_top_eco.txt]]
file copy -force $source $::env(OUTPUT_DB)
