# Clock arrival at every register of lsu_top and its tiles, at one corner
source [file join [file dirname [info script]] flat_design.tcl]
set sdc [existing FLAT_SDC]

set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc]} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]

# Arrivals
# An arrival is the clock's latency to the register's active edge, midway
# between early and late, as the port budgets count it.
set arrivals [::clock_arrival::latencies]
foreach clock {core_clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no register"
  }
  dict for {pin corners} [dict get $arrivals $clock] {
    if {[dict size $corners] != 1} {
      fail "$clock at [get_full_name $pin]: [dict size $corners] corners, expected one"
    }
    set place top
    regexp {^(u_tile_\d+)/} [get_full_name $pin] -> place
    lappend members($clock,$place) [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc arrival {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} {
    fail "$clock has no arrival at [get_full_name $pin]"
  }
  sta::time_sta_ui [lindex [dict values [dict get $found $clock]] 0]
}

# Tile view
# The top's tree drives each tile's pin early by the max_clock_tree_path of
# the tile's Liberty, so that figure is listed beside the insertion measured
# here, when the view is at hand.
set view_insertion ""
if {[info exists ::env(TILE_ABSTRACT)]} {
  set view $::env(TILE_ABSTRACT)/lsu_tile_[string tolower $corner].lib
  if {[file readable $view]} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> view_insertion]} {
      fail "$view has no max_clock_tree_path on core_clk"
    }
  }
}

# Report
set report [open $output/clock_tree.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}
# The specification's clock plan holds each tile's mean within 30 ps of the
# top's at SS.
set offset_limit 30.0
set offset_misses {}
set columns "%-10s %-10s %9s %8s %8s %8s %8s %8s %8s %9s"

line "Clock arrivals at $corner in ps[expr {$development ? ", development run" : ""}]"
line "For a tile, \"pin\" is the arrival at the cells that its clock pin drives,"
line "\"insertion\" its registers' mean less that, and \"to top\" its mean less the top's."
line "The specification bounds \"to top\" at SS within [format %.0f $offset_limit] ps for core_clk; at FF it is reported only."

foreach clock {core_clk ring_clk} {
  if {![info exists members($clock,top)]} {
    fail "$clock reaches no register of the top"
  }
  set top_mean [mean $members($clock,top)]
  line ""
  line [format $columns $clock registers count min max mean spread "to top" pin insertion]
  foreach key [lsort -dictionary [array names members $clock,*]] {
    set place [lindex [split $key ,] 1]
    set values $members($key)
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    set fields [list "" $place [llength $values] [format %.1f $min] [format %.1f $max] \
      [format %.1f [mean $values]] [format %.1f [expr {$max - $min}]]]
    if {$place eq "top"} {
      lappend fields "" "" ""
    } elseif {$clock ne "core_clk"} {
      fail "$clock reaches [llength $values] registers inside $place"
    } else {
      set loads [get_pins -of_objects [get_nets $place/$clock] -filter "direction == input"]
      if {![llength $loads]} {
        fail "$place/$clock drives no cell"
      }
      set pin_arrival [mean [lmap load $loads {arrival $load $clock}]]
      set offset [expr {[mean $values] - $top_mean}]
      if {$corner eq "SS" && abs($offset) > $offset_limit} {
        lappend offset_misses [format "%s %+.1f ps" $place $offset]
      }
      lappend fields [format %+.1f $offset] [format %.1f $pin_arrival] \
        [format %.1f [expr {[mean $values] - $pin_arrival}]]
    }
    line [format $columns {*}$fields]
  }
}

if {$view_insertion ne ""} {
  line ""
  line [format "The tile's view gives %.1f ps as its max_clock_tree_path on core_clk." $view_insertion]
}
close $report
if {[llength $offset_misses]} {
  fail "core_clk at $corner: tiles' mean arrival beyond $offset_limit ps of the top's: [join $offset_misses {, }]"
}
