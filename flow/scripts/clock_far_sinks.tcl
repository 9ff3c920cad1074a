# Far sinks of the clock trees' leaves: sourced by lsu_top_cts.tcl after the tree
# The tree builder's leaves can reach registers far from their buffer: one
# ring_clk leaf of run lsu_top_eco_a spanned 146 um of the strip, and 16
# registers (station synchronizers and flags, isolation registers) saw clock
# slews of 70 to 143 ps at TT, against signoff's 60 ps. Sinks more than 25 um
# from their leaf buffer are grouped by nearness (20 um). A group moves to the
# leaf of the same tree whose buffer is nearest, if that buffer lies within
# the same 25 um; otherwise it gets a buffer of its own, a sibling of that
# nearest leaf buffer: driven from the leaf buffer's input net and placed
# beside it, so that its sinks see one buffer and a short input wire, as the
# leaf's own sinks do.
#
# Two earlier forms clocked the isolation registers late at SS, against the
# top's port registers' mean (62.5 ps allowed): a buffer at the group's
# centre below the leaf buffer, 97 ps (run lsu_top_restitch_d), and the same
# buffer driven from the leaf buffer's input net, 87 ps (run
# lsu_top_restitch_e), where that input net ran 50 to 120 um to reach it.
proc far_sink_groups {net reach radius} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far {}
  foreach sink $sinks {
    lassign $sink iterm x y
    if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > $reach * $dbu} {
      lappend far $sink
    }
  }
  set groups {}
  while {[llength $far]} {
    lassign [lindex $far 0] - x0 y0
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $x0) + abs($y - $y0) <= $radius * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set far $rest
  }
  return $groups
}

# Leaf buffers of every tree: name, tree and location in DBU
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
      lappend leaves [list $inst $tree {*}[$inst getLocation]]
    }
  }
  return $leaves
}

# The leaf buffer of a tree nearest to a point, and its distance in DBU
proc nearest_leaf {leaves tree x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst leaf_tree lx ly
    if {$leaf_tree ne $tree} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc split_far_sinks {reach radius report_file} {
set split_report [open $report_file w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves [leaf_buffers]
set split 0
set moved 0
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
    continue
  }
  foreach group [far_sink_groups $net $reach $radius] {
    set pins {}
    set sx 0
    set sy 0
    foreach sink $group {
      lassign $sink iterm x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sx $x
      incr sy $y
    }
    set gx [expr {$sx / [llength $group]}]
    set gy [expr {$sy / [llength $group]}]
    lassign [nearest_leaf $leaves $tree $gx $gy] leaf distance
    set target [output_net $leaf]
    if {$distance <= $reach * $dbu && $target ne "NULL"} {
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $target
      }
      puts $split_report [format "%s: %d sinks at %.1f %.1f um moved to %s, %.1f um away" [$net getName] \
        [llength $group] [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [$target getName] \
        [expr {double($distance) / $dbu}]]
      incr moved
      continue
    }
    lassign [$leaf getLocation] lx ly
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $pins \
      -location [list [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]] -buffer_name clock_far_$split
    set far ""
    foreach iterm [[[lindex $group 0 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set far [$iterm getInst]
      }
    }
    set parent_net [[$leaf findITerm A] getNet]
    set input [$far findITerm A]
    $input disconnect
    $input connect $parent_net
    puts $split_report [format "%s: %d sinks at %.1f %.1f um on a buffer beside %s, %.1f um away" [$net getName] \
      [llength $group] [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [$leaf getName] \
      [expr {double($distance) / $dbu}]]
    incr split
  }
}
puts $split_report "groups moved to a nearer leaf: $moved"
puts $split_report "buffers added: $split"
close $split_report
return $split
}
