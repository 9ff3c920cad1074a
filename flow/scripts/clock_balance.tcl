# Tile clock balance on extracted wires, shared by the clock stage and the
# routed ECO

# {offset arrival slew} of every tile pin at one corner: pin arrival plus the
# tile's insertion at the pin's slew, less the mean of the top's registers
proc tile_offsets {corner} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk $corner]
  set offsets {}
  foreach tile_pin [get_pins u_tile_*/core_clk] {
    set arrivals [::clock_arrival::at_vertex [lindex [$tile_pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk $corner]} {
      fail "no core_clk arrival at $corner on [get_full_name $tile_pin]"
    }
    set arrival [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
    set slew [tile_pin_slew_ps $tile_pin $corner]
    dict set offsets [get_full_name $tile_pin] \
      [list [expr {$arrival + [tile_insertion_ps $corner $slew] - $mean}] $arrival $slew]
  }
  return $offsets
}

proc report_offsets {report title} {
  global corners
  puts $report $title
  foreach corner $corners {
    dict for {pin figures} [tile_offsets $corner] {
      lassign $figures offset arrival slew
      puts $report [format "  %s %-18s pin %7.1f ps, slew %5.1f ps, off the mean %+6.1f ps" \
        $corner $pin $arrival $slew $offset]
    }
  }
  flush $report
}

# The cell that drives a tile's clock pin, where it drives nothing else
proc sole_driver {tile_pin} {
  set net [get_nets -of_objects [get_pins $tile_pin]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] != 1 || [llength $drivers] != 1} {
    return ""
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
    return ""
  }
  return [get_full_name $cell]
}

# Each tile pin more than fine_window ps off the mean gets the size of its
# own driver that lands nearest the mean. Every size is timed on the extracted
# wires, which a new size leaves in place. The routed ECO runs this in its
# first round, so that the new sizes share that round's route.
set fine_window 3
set driver_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

proc size_tile_drivers {report} {
  global corners fine_window driver_sizes
  set resized 0
  dict for {pin figures} [tile_offsets ss] {
    if {abs([lindex $figures 0]) <= $fine_window} continue
    set driver [sole_driver $pin]
    if {$driver eq ""} {
      puts $report [format "  tile clock: %s %+.1f ps, its driver drives other pins, left" $pin [lindex $figures 0]]
      continue
    }
    set original [get_property [get_lib_cells -of_objects [get_cells $driver]] name]
    set best $original
    set best_offset [lindex $figures 0]
    foreach size $driver_sizes {
      replace_cell [get_cells $driver] ${size}_ASAP7_75t_R
      # a size whose edge lies outside the tile's tables is not judged
      sta::worst_slack_cmd max
      set inside 1
      foreach corner $corners {
        lassign [tile_insertion_slews $corner] first last
        set slew [tile_pin_slew_ps [get_pins $pin] $corner]
        if {$slew < $first || $slew > $last} {
          set inside 0
        }
      }
      if {!$inside} continue
      set offset [lindex [dict get [tile_offsets ss] $pin] 0]
      if {abs($offset) < abs($best_offset)} {
        set best ${size}_ASAP7_75t_R
        set best_offset $offset
      }
    }
    replace_cell [get_cells $driver] $best
    if {$best ne $original} {
      incr resized
      puts $report [format "  tile clock: %s %s from %s to %s, %+.1f to %+.1f ps on these wires" \
        $pin $driver $original $best [lindex $figures 0] $best_offset]
    } else {
      puts $report [format "  tile clock: %s %+.1f ps, no size of %s comes nearer" $pin [lindex $figures 0] $driver]
    }
  }
  sta::worst_slack_cmd max
  return $resized
}
