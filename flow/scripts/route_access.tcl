# Incremental detailed route of the top around the wires in place, for the
# stages after the detailed route (the clock stage and the routed ECO).
#
# The route can stop on a tile pin of a net that it did not touch (DRT-1231,
# "does not have access point"). On the tile of commit 3be9028 the clock
# stage stopped on one pin of tile 0 after another: rsp_data[10], [12],
# out_data[61], rsp_data[9] and [11], within 4 um of each other on the east
# edge. Taking up the one net's wires and starting again (route_again in
# route_repair.tcl) cost five minutes a pin, and the stage was stopped after
# five. Here the pin's net and the nets of every pin within
# route_access_reach um of it on every copy of the block (344 nets for
# rsp_data[10]) lose their wires together, clock nets aside, and the route
# starts again, at most route_access_attempts times.
set route_access_reach 5.0
set route_access_attempts 8

# Nets of the pins of every instance of MASTER that lie within REACH um of
# the pin PIN_NAME along the same edge, as a dict of name to net
proc route_access_neighbours {master pin_name reach} {
  set block [ord::get_db_block]
  set mterm [$master findMTerm $pin_name]
  set centre [pin_centre $mterm]
  set nets {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set other [pin_centre [$iterm getMTerm]]
      if {abs([lindex $other 0] - [lindex $centre 0]) <= $reach
          && abs([lindex $other 1] - [lindex $centre 1]) <= $reach} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# centre of a block pin's first shape in the block's own coordinates, in um
proc pin_centre {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  error "pin [$mterm getName] has no shape"
}

# tee evaluates its command without substitution, so the command is built as
# a list.
proc route_near_pins {drc_report} {
  global route_access_reach route_access_attempts
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < $route_access_attempts} {incr attempt} {
    set log ""
    if {![catch {tee -variable log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]} message]} {
      return
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set net [[$inst findITerm $pin_name] getNet]] eq "NULL"} {
      error $message
    }
    set nets [dict create [$net getName] $net]
    if {[[$inst getMaster] isBlock]} {
      set nets [dict merge $nets [route_access_neighbours [$inst getMaster] $pin_name $route_access_reach]]
    }
    set taken 0
    dict for {name other} $nets {
      if {[$other getWire] ne "NULL"} {
        odb::dbWire_destroy [$other getWire]
        incr taken
      }
    }
    puts "stopped on $inst_name/$pin_name: $taken nets within $route_access_reach um of it on every [[$inst getMaster] getName] routed again"
  }
  error "detailed_route still stopped on pins without access after $attempt attempts"
}
