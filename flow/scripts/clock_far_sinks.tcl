# Far sinks of the clock trees' leaves: sourced by lsu_top_cts.tcl after the tree
# The tree builder's leaves can reach registers far from their buffer: one
# ring_clk leaf of run lsu_top_eco_a spanned 146 um of the strip, and 16
# registers (station synchronizers and flags, isolation registers) saw clock
# slews of 70 to 143 ps at TT, against signoff's 60 ps. Sinks more than 25 um
# from their leaf buffer are grouped by nearness (20 um) and each group gets
# a buffer of its own at its centre, driven by the leaf.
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

# The net at the input of a leaf net's driver
proc leaf_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

proc split_far_sinks {reach radius report_file} {
set split_report [open $report_file w]
set split 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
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
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cx [expr {double($sx) / [llength $group] / $dbu}]
    set cy [expr {double($sy) / [llength $group] / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $pins -location [list $cx $cy] \
      -buffer_name clock_far_$split
    # The new buffer is a sibling of the leaf buffer, not its child: its
    # input moves to the leaf buffer's own input net, so that its sinks see
    # one buffer, as the leaf's other sinks do. Hung below the leaf, the
    # isolation registers came 97 ps after the top's port registers' mean
    # at SS (run lsu_top_restitch_d).
    set parent_net [leaf_input_net $net]
    if {$parent_net ne "NULL"} {
      set far ""
      foreach iterm [[[lindex $group 0 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set far [$iterm getInst]
        }
      }
      set input [$far findITerm A]
      $input disconnect
      $input connect $parent_net
    }
    puts $split_report [format "%s: %d sinks at %.1f %.1f um" [$net getName] [llength $group] $cx $cy]
    incr split
  }
}
puts $split_report "buffers added: $split"
close $split_report
return $split
}
