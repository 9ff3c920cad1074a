# lsu_top tile clock balance on the extracted route: reads INPUT_DB and the tile's Liberty from TILE_ABSTRACT, writes OUTPUT_DB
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

# The tree stage balances the tiles on placement's estimate of the clock
# wires, and the route then moves each tile's pin by 15 to 27 ps (rebuild of
# 6af1e3c). Here each tile's registers are set against the top's mean on the
# extracted route in two steps. The first, in this stage, puts a buffer at
# the clock pin of every tile early by more than 10 ps (BUFx4 adds 31 to 33
# ps at SS there), and routes and extracts again. The second sizes the cell
# that drives each tile's pin alone (clock_balance.tcl). It runs in the first
# round of the routed ECO, on that round's extraction, so that its new sizes
# share the ECO's route: each call of the router on the routed top costs two
# passes over the whole die.
set coarse_window 10
set delay_cell BUFx4_ASAP7_75t_R

# Cells by name: master, location and orientation
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Legalize the new and resized cells with every other cell held, route the
# nets on them again around the wires in place, and extract the result.
proc place_and_route {before step} {
  global build report
  set block [ord::get_db_block]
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
  check_placed $build/reports/5_3_top_clock_legal.txt
  global_connect
  global_route -end_incremental -congestion_report_file $build/reports/5_3_top_clock_congestion.rpt

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "  step $step: [dict size $touched] nets routed again: [dict keys $touched]"
  route_near_pins $build/reports/5_3_top_clock_drc.rpt
  set violations [repair_routing $build/reports/5_3_top_clock_drc.rpt [detailed_route_num_drvs] 3]
  puts $report "  step $step: violations $violations"
  if {$violations > 0} {
    close $report
    write_db [file rootname $::env(OUTPUT_DB)]_violations.odb
    fail "$violations routing violations left after clock step $step, see $build/reports/5_3_top_clock_drc.rpt"
  }
  # written before the extraction, which reads the file
  write_db $::env(OUTPUT_DB)
  extracted_from $::env(OUTPUT_DB) $build/5_3_top_clock_step$step.spef
  report_offsets $report "step $step"
}

set block [ord::get_db_block]
set report [open $build/reports/5_3_top_clock.txt w]
extracted_from $::env(INPUT_DB) $build/5_3_top_clock_step0.spef
# constraints after the parasitics, as in the routed ECO
read_constraints $::env(SDC_FLOW)
foreach corner $corners {
  read_spef -corner $corner $build/5_3_top_clock_step0.spef
}
report_offsets $report "step 0"
set written 0

# Step 1: a buffer at each pin that is far early
set early {}
dict for {pin figures} [tile_offsets ss] {
  if {[lindex $figures 0] < -$coarse_window} {
    lappend early $pin
  }
}
if {[llength $early]} {
  set before [cell_states]
  global_route -start_incremental
  foreach pin $early {
    regexp {u_tile_(\d+)} $pin -> index
    set box [[$block findITerm $pin] getBBox]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clock_route_balance_$index -net_name clock_route_balance_${index}_net
    puts $report "  step 1: buffer at $pin"
  }
  place_and_route $before 1
  set written 1
}

puts $report "wns_ps          [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "hold_ps         [sta::format_time [sta::worst_slack_cmd min] 1]"
close $report
puts [read [open $build/reports/5_3_top_clock.txt]]
if {!$written} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
}
