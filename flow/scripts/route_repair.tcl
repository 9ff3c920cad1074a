# Repair of the last routing violations
# The nets named in the router's report lose their wires and are routed again
# on their guides, with the rest of the routing in place, for a few rounds.
# The tile's first routing at 58% left nine "Rect Only" markers on M5 where
# three north pins meet their wires.
proc violation_nets {drc_report} {
  set names {}
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend names [string range $source 4 end]
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}

proc repair_routing {drc_report violations rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
    set nets {}
    foreach name [violation_nets $drc_report] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend nets $net
    }
    if {![llength $nets]} {
      break
    }
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "repair round $round: [llength $nets] nets routed again"
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
  }
  return $violations
}
