# Holds a placed tile to its floorplan and scan targets.
# make tile-check_floorplan, or DB=... openroad -exit scripts/check_lsu_tile_floorplan.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail_item {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "FAIL $text"
}

# outline: twice as wide as tall, core at most 58% full before the clock tree
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 2.0) > 0.01} {
  fail_item "outline is [format %.3f $ratio]:1, not 2:1"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100 * $cell_area / $core_area}]
if {$utilization > 58.0} {
  fail_item "utilization [format %.1f $utilization]% is over 58%"
}

# no keep-outs or macros are planned
# The only keep-outs are the routing obstructions of the pin bands: M6 over
# the margin along the north edge, from the die's edge to the core's, and M5
# along the east and west edges, from the die's edge to one M5 pitch past the
# pins' inner ends.
if {[llength [$block getBlockages]]} {
  fail_item "the block has placement blockages"
}
set pin_depth 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set pin_depth [expr {max($pin_depth, [$box xMax] - [$die xMin])}]
      } elseif {[$box xMax] == [$die xMax]} {
        set pin_depth [expr {max($pin_depth, [$die xMax] - [$box xMin])}]
      }
    }
  }
}
set side_clear [expr {$pin_depth + [[[[ord::get_db] getTech] findLayer M5] getPitch]}]
set bands [list \
  [list M6 [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
  [list M5 [$die xMin] [$die yMin] [expr {[$die xMin] + $side_clear}] [$die yMax]] \
  [list M5 [expr {[$die xMax] - $side_clear}] [$die yMin] [$die xMax] [$die yMax]]]
set found {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set key [list [expr {$layer eq "NULL" ? "none" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$key ni $bands} {
    fail_item "obstruction $key is not one of the pin bands"
  } else {
    lappend found $key
  }
}
foreach band $bands {
  if {$band ni $found} {
    fail_item "pin band obstruction $band is missing"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    fail_item "macro [$inst getName] in the tile"
  }
}

# pin sides and layers
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail_item "supply pin $name on [[$box getTechLayer] getName], not M6"
        }
      }
    }
    continue
  }
  switch -glob $name {
    in_* { set side west }
    out_* - req_* - rsp_* { set side east }
    default { set side north }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : $y >= [$die yMax] - 1000 ? "north" : "south"}]
  if {$found ne $side} {
    fail_item "pin $name on the $found edge, not $side"
  }
  if {$side eq "north" && $x < [$die xMax] - [$die dx] / 4} {
    fail_item "pin $name is not at the east end of the north edge"
  }
  if {$layer ni {M4 M5 M6}} {
    fail_item "pin $name on $layer"
  }
}

# scan chains: scan_in[k] reaches scan_out[k] through scan flops alone, with
# buffers and inverters between them, and every scan flop is on one chain
proc port_net {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return [$bterm getNet]
    }
  }
  return NULL
}

# The scan flops and scan port that a net reaches through buffers and
# inverters, which repair may have put on a link.
proc next_stages {net end} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      if {$net eq $end} {
        lappend found end
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [$iterm getInst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set nets $following
  }
  return $found
}

set visited [dict create]
for {set chain 0} {$chain < 4} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set end [port_net "scan_out\[$chain\]"]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set stages [next_stages $net $end]
    if {[llength $stages] != 1} {
      fail_item "chain $chain forks or stops at net [$net getName] after $length flops"
      break
    }
    set flop [lindex $stages 0]
    if {$flop eq "end"} break
    if {[dict exists $visited $flop]} {
      fail_item "chain $chain meets [$flop getName] twice"
      break
    }
    dict set visited $flop $chain
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  puts "chain $chain: $length flops"
  if {$last ne "" && [string match *stage1_q* [$last getName]]} {
    fail_item "chain $chain ends on a synchronizer's first stage"
  }
}

set scan_flops 0
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $visited $inst]} {
      incr unchained
    }
  } elseif {[string match DFF* $master] && ![string match *stage1_q* [$inst getName]]} {
    fail_item "register [$inst getName] is not a scan flop"
  }
}

if {$unchained} {
  fail_item "$unchained scan flops are on no chain"
}

puts [format "utilization %.1f%%, %d scan flops, %d failures" $utilization $scan_flops [llength $failures]]
if {[llength $failures]} {
  exit 1
}
