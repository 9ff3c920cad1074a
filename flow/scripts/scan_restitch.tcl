# Scan chains stitched again along the clock tree's leaves, sourced by cts.tcl
source [file dirname [info script]]/scan_order.tcl

set block [ord::get_db_block]

proc port_bterm {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  fail "no port $name"
}

proc net_driver {net} {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The tree cell that drives a register's or a tree cell's clock input, or
# root at the port. Clock gates take the clock on CLK, buffers on A.
proc clock_parent {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {$input eq "NULL"} {
    fail "[$inst getName] has no clock input"
  }
  set driver [net_driver [$input getNet]]
  return [expr {$driver eq "NULL" ? "root" : [$driver getInst]}]
}

# The flop or port behind a scan flop's SI, and the buffers between them
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  set cells {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list port $cells]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list $inst $cells]
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      fail "SI of [$flop getName] is driven by [$inst getName], which is not a buffer"
    }
    lappend cells $inst
    set net [$input getNet]
  }
}

# clock tree above the scan flops
set flops {}
set leaf_flops [dict create]
set children [dict create]
set seen [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  lappend flops $inst
  set node [clock_parent $inst]
  dict lappend leaf_flops $node $inst
  while {$node ne "root" && ![dict exists $seen $node]} {
    dict set seen $node 1
    set parent [clock_parent $node]
    dict lappend children $parent $node
    set node $parent
  }
}

# Centre of the flops below each tree cell, to steer the walk
set centers [dict create]
proc subtree_center {node} {
  if {[dict exists $::centers $node]} {
    return [dict get $::centers $node]
  }
  set sum_x 0
  set sum_y 0
  set count 0
  if {[dict exists $::leaf_flops $node]} {
    foreach flop [dict get $::leaf_flops $node] {
      lassign [center $flop] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {[dict exists $::children $node]} {
    foreach child [dict get $::children $node] {
      lassign [subtree_center $child] x y weight
      incr sum_x [expr {$x * $weight}]
      incr sum_y [expr {$y * $weight}]
      incr count $weight
    }
  }
  set result [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  dict set ::centers $node $result
  return $result
}

# Walk the tree depth first, so that every subtree's flops stay together on
# the chain and a link crosses between leaves only where one subtree ends.
# At each tree cell the walk goes to the nearest of its subtrees next, and the
# flops on one leaf follow one another by nearest neighbour.
proc walk {node} {
  set groups {}
  if {[dict exists $::leaf_flops $node]} {
    lappend groups [list leaf $node]
  }
  if {[dict exists $::children $node]} {
    foreach child [dict get $::children $node] {
      lappend groups [list tree $child]
    }
  }
  while {[llength $groups]} {
    set best 0
    set best_distance {}
    set index 0
    foreach group $groups {
      lassign $group kind member
      if {$kind eq "tree"} {
        set distance [distance $::here [lrange [subtree_center $member] 0 1]]
      } else {
        set distance 0
        foreach flop [dict get $::leaf_flops $member] {
          set distance [expr {$distance + [distance $::here [center $flop]]}]
        }
        set distance [expr {$distance / [llength [dict get $::leaf_flops $member]]}]
      }
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $groups $best] kind member
    set groups [lreplace $groups $best $best]
    if {$kind eq "tree"} {
      walk $member
      continue
    }
    set left [dict get $::leaf_flops $member]
    while {[llength $left]} {
      set nearest 0
      set nearest_distance {}
      set index 0
      foreach flop $left {
        set distance [distance $::here [center $flop]]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $index
        }
        incr index
      }
      set flop [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend ::order $flop
      set ::here [center $flop]
    }
  }
}

# The walk starts at the scan pins, at the east end of the north edge.
set box [[port_bterm "scan_in\[0\]"] getBBox]
set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set order {}
walk root
if {[llength $order] != [llength $flops]} {
  fail "the walk reached [llength $order] of [llength $flops] scan flops"
}

# chains before
# Links are counted before anything changes, so that the report can compare
# the stitch by location with this one.
proc leaf_links {chains} {
  set same 0
  set across 0
  foreach chain $chains {
    foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
      if {[clock_parent $previous] eq [clock_parent $flop]} {
        incr same
      } else {
        incr across
      }
    }
  }
  return [list $same $across]
}
set old_links {}
set removable {}
foreach flop $flops {
  lassign [scan_source $flop] source cells
  if {$source eq "port"} continue
  lappend old_links [list $source $flop]
  # A buffer on a link goes with it, unless it also drives other logic.
  foreach cell $cells {
    set loads 0
    foreach iterm [[output_net $cell] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} break
    lappend removable $cell
  }
}
lassign [leaf_links $old_links] old_same old_across

# Four chains of near equal length. Each cut moves to the nearest register
# with a synchronous reset within a quarter of a chain, so that the chain
# before it already ends on one and its last link stays on the same leaf.
proc is_reset_register {inst} {
  regexp {\$_SDFFE?_} [$inst getName]
}
set chains 4
set total [llength $order]
set cuts {0}
for {set chain 1} {$chain < $chains} {incr chain} {
  set target [expr {int(round($chain * $total / double($chains)))}]
  for {set step 0} {$step < $total / $chains / 4} {incr step} {
    if {[is_reset_register [lindex $order [expr {$target - $step - 1}]]]} {
      set target [expr {$target - $step}]
      break
    }
    if {[is_reset_register [lindex $order [expr {$target + $step - 1}]]]} {
      set target [expr {$target + $step}]
      break
    }
  }
  lappend cuts $target
}
lappend cuts $total
set new_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend new_chains [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
}

# chain ends
# The registers with a reset sit in a few parts of the tile, so a chain that
# holds none takes the one nearest its end from another chain. That costs two
# links between leaves. No chain gives away the register it ends on.
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_flops [lindex $new_chains $chain]
  foreach flop $chain_flops {
    if {[is_reset_register $flop]} {
      set chain_flops [end_on_reset_register $chain_flops]
      lset new_chains $chain $chain_flops
      lappend ends [lindex $chain_flops end]
      break
    }
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_flops [lindex $new_chains $chain]
  if {[lindex $chain_flops end] in $ends} continue
  set end_point [center [lindex $chain_flops end]]
  set best {}
  set best_distance {}
  for {set giver 0} {$giver < $chains} {incr giver} {
    set index 0
    foreach flop [lindex $new_chains $giver] {
      if {[is_reset_register $flop] && $flop ni $ends} {
        set distance [distance $end_point [center $flop]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best [list $giver $index]
        }
      }
      incr index
    }
  }
  if {![llength $best]} {
    fail "no register with a reset is left for chain $chain to end on"
  }
  lassign $best giver index
  set flop [lindex $new_chains $giver $index]
  lset new_chains $giver [lreplace [lindex $new_chains $giver] $index $index]
  lset new_chains $chain [concat $chain_flops [list $flop]]
  lappend ends $flop
}
foreach chain_flops $new_chains {
  if {[string match *stage1_q* [[lindex $chain_flops end] getName]]} {
    fail "a chain would end on a synchronizer's first stage"
  }
}

# The net that each scan_in reaches the first flop on, through its port buffer
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[port_bterm "scan_in\[$chain\]"] getNet]
  set head NULL
  for {set depth 0} {$depth < 16 && $head eq "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[single_input $inst] ne "NULL"} {
        set next [output_net $inst]
      }
    }
    set net $next
  }
  if {$head eq "NULL"} {
    fail "scan_in\[$chain\] reaches no scan flop"
  }
  lappend heads $head
}

# old links off
foreach flop $flops {
  [$flop findITerm SI] disconnect
}
foreach cell $removable {
  set net [output_net $cell]
  odb::dbInst_destroy $cell
  if {$net ne "NULL" && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# new links
# The report has its own name, so that the stitch's report still describes
# the stitched database. Scan simulations of this stage and later ones read
# this report.
set report [open $build/reports/scan_restitch.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_flops [lindex $new_chains $chain]
  set previous [lindex $heads $chain]
  foreach flop $chain_flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port buffer from the stitch follows the chain's new last flop.
  set last [lindex $chain_flops end]
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} {
    fail "no scan_out_buffer_$chain"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts $report "chain $chain  [llength $chain_flops] flops  first [[lindex $chain_flops 0] getName]  last [$last getName]"
}
lassign [leaf_links $new_chains] new_same new_across
puts $report "links on one leaf         $new_same (stitch by location $old_same)"
puts $report "links between leaves      $new_across (stitch by location $old_across)"
puts $report "buffers removed from links [llength $removable]"
close $report
puts [read [open $build/reports/scan_restitch.txt]]
