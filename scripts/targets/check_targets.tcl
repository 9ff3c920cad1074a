# Targets of the specification that sign-off does not measure
set output [open $::env(OUTPUT) w]
set failures 0
puts $output [format "%-18s %-8s %s | %s" target verdict figure specification]

proc result {name figure limit verdict} {
  global output failures
  set line [format "%-18s %-8s %s | %s" $name $verdict $figure $limit]
  puts $output $line
  puts $line
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc read_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no block in $path"
  }
  return [$chip getBlock]
}

# Standard cells as the final stage counts them: taps and fill aside, because
# neither carries logic. Fill takes its neighbours' threshold and outnumbers
# the logic several times over, so counting it would hide the SLVT share.
proc count_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc share {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 100.0}]
}

set slvt_limit 28.0
set array_estimate 224000

# routed tile
set tile ""
if {[catch {set tile [read_block $::env(TILE_DB)]} message]} {
  foreach name {tile_utilization tile_aspect tile_pin_sides tile_slvt} {
    result $name $message "a readable tile database" FAIL
  }
} else {
  set die [$tile getDieArea]
  set core [$tile getCoreArea]

  # utilization as the final stage reports it: cells and taps, no fill
  set area 0.0
  foreach inst [$tile getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um $tile [$master getWidth]] * [um $tile [$master getHeight]]}]
  }
  set core_area [expr {[um $tile [$core dx]] * [um $tile [$core dy]]}]
  set utilization [share $area $core_area]
  result tile_utilization \
    [format "%.1f%% (%.0f um2 of cells and taps in %.0f um2 of core)" $utilization $area $core_area] \
    "58% (57.5 to 58.5)" [expr {$utilization >= 57.5 && $utilization < 58.5 ? "PASS" : "FAIL"}]

  set ratio [expr {double([$die dx]) / [$die dy]}]
  result tile_aspect \
    [format "%.3f:1 (%.2f x %.2f um)" $ratio [um $tile [$die dx]] [um $tile [$die dy]]] \
    "2:1 within 0.5%" [expr {abs($ratio / 2.0 - 1.0) <= 0.005 ? "PASS" : "FAIL"}]

  # Every shape of a token or memory port pin must touch its own edge.
  set checked 0
  set misplaced {}
  foreach bterm [$tile getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    switch -glob $name {
      in_* { set side west }
      out_* - req_* - rsp_* { set side east }
      default { continue }
    }
    incr checked
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set on_edge [llength $boxes]
    foreach box $boxes {
      if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
        set on_edge 0
      }
    }
    if {!$on_edge} {
      lappend misplaced "$name not on the $side edge"
    }
  }
  if {$checked == 0} {
    result tile_pin_sides "no in_*, out_*, req_* or rsp_* pins" "in_* west, out_* req_* rsp_* east" FAIL
  } elseif {[llength $misplaced]} {
    result tile_pin_sides "[llength $misplaced] of $checked pins misplaced ([join [lrange $misplaced 0 3] {, }])" \
      "in_* west, out_* req_* rsp_* east" FAIL
  } else {
    result tile_pin_sides "$checked of $checked pins on their edge" "in_* west, out_* req_* rsp_* east" PASS
  }

  lassign [count_cells $tile] tile_cells tile_slvt
  set tile_share [share $tile_slvt $tile_cells]
  result tile_slvt [format "%.1f%% (%d of %d cells)" $tile_share $tile_slvt $tile_cells] \
    "at most 28%" [expr {$tile_share <= $slvt_limit ? "PASS" : "FAIL"}]
}

# top
set top ""
if {[catch {set top [read_block $::env(TOP_DB)]} message]} {
  foreach name {top_column top_channels top_strip top_slvt} {
    result $name $message "a readable top database" FAIL
  }
} else {
  set die [$top getDieArea]
  set tiles {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "lsu_tile"} {
      lappend tiles [list [[$inst getBBox] yMin] $inst]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]

  # one column, R0
  set columns {}
  set rotated {}
  foreach entry $tiles {
    set inst [lindex $entry 1]
    dict incr columns [[$inst getBBox] xMin]
    if {[$inst getOrient] ne "R0"} {
      lappend rotated "[$inst getName] [$inst getOrient]"
    }
  }
  set column_text "[llength $tiles] tiles at x = [join [lmap x [dict keys $columns] {format %.3f [um $top $x]}] {, }] um"
  if {[llength $rotated]} {
    append column_text ", [join $rotated {, }]"
  } else {
    append column_text ", all R0"
  }
  result top_column $column_text "8 tiles in one column, R0" \
    [expr {[llength $tiles] == 8 && [dict size $columns] == 1 && ![llength $rotated] ? "PASS" : "FAIL"}]

  # channels between vertically adjacent tiles
  set widest ""
  set narrowest ""
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    set below [[lindex $tiles [expr {$index - 1}] 1] getBBox]
    set above [[lindex $tiles $index 1] getBBox]
    set channel [um $top [expr {[$above yMin] - [$below yMax]}]]
    if {$widest eq "" || $channel > $widest} {
      set widest $channel
    }
    if {$narrowest eq "" || $channel < $narrowest} {
      set narrowest $channel
    }
  }
  if {$widest eq ""} {
    result top_channels "no adjacent tiles" "at most 10 um" FAIL
  } else {
    result top_channels [format "%.3f um widest, %.3f um narrowest, %d channels" $widest $narrowest [expr {[llength $tiles] - 1}]] \
      "at most 10 um, no overlap" [expr {$widest <= 10.0 && $narrowest > 0.0 ? "PASS" : "FAIL"}]
  }

  # Always-on strip east of the column: every cell outside the tiles is on VDD
  # and the tiles alone are on VDD_TILE.
  set column_east [expr {[llength $tiles] ? [lindex [lsort -integer [lmap entry $tiles {[[lindex $entry 1] getBBox] xMax}]] end] : [$die xMax]}]
  set strip_cells 0
  set wrong_supply {}
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    set power [expr {[$master getName] eq "lsu_tile" ? "VDD_TILE" : "VDD"}]
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER { set expected $power }
        GROUND { set expected VSS }
        default { continue }
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend wrong_supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {![$master isBlock] && [[$inst getBBox] xMin] >= $column_east} {
      incr strip_cells
    }
  }
  set strip [um $top [expr {[$die xMax] - $column_east}]]
  set strip_text [format "%.3f um wide, %d instances in it" $strip $strip_cells]
  if {[llength $wrong_supply]} {
    append strip_text ", [llength $wrong_supply] supply pins off their rail ([join [lrange $wrong_supply 0 3] {, }])"
  } else {
    append strip_text ", every cell on VDD and VSS, every tile on VDD_TILE and VSS"
  }
  result top_strip $strip_text "always-on strip east of the column" \
    [expr {$strip > 0 && $strip_cells > 0 && ![llength $wrong_supply] ? "PASS" : "FAIL"}]

  lassign [count_cells $top] top_cells top_slvt
  set top_share [share $top_slvt $top_cells]
  result top_slvt [format "%.1f%% (%d of %d cells, tiles aside)" $top_share $top_slvt $top_cells] \
    "at most 28%" [expr {$top_share <= $slvt_limit ? "PASS" : "FAIL"}]
}

# whole array, the tiles and the top
if {$tile eq "" || $top eq ""} {
  result array_slvt "needs both databases" "at most 28%" FAIL
  result array_cells "not counted, needs both databases" "about 224,000, an estimate" REPORTED
} else {
  # The top must hold the tile that the count multiplies.
  set master [[$top getDataBase] findMaster lsu_tile]
  set die [$tile getDieArea]
  set placed_size missing
  if {$master ne "NULL"} {
    set placed_size [format "%.3f x %.3f um" [um $top [$master getWidth]] [um $top [$master getHeight]]]
  }
  set tile_size [format "%.3f x %.3f um" [um $tile [$die dx]] [um $tile [$die dy]]]
  if {$placed_size ne $tile_size} {
    set message "the top's lsu_tile is $placed_size, the tile database's die $tile_size"
    result array_slvt $message "at most 28%" FAIL
    result array_cells "not counted, $message" "about 224,000, an estimate" REPORTED
  } else {
    set copies [llength $tiles]
    set array_cells [expr {$copies * $tile_cells + $top_cells}]
    set array_slvt [expr {$copies * $tile_slvt + $top_slvt}]
    set array_share [share $array_slvt $array_cells]
    result array_slvt [format "%.1f%% (%d x %d + %d of %d cells)" $array_share $copies $tile_slvt $top_slvt $array_cells] \
      "at most 28%" [expr {$array_share <= $slvt_limit ? "PASS" : "FAIL"}]

    # an estimate of the specification, reported and never judged
    set deviation [expr {100.0 * ($array_cells - $array_estimate) / $array_estimate}]
    result array_cells [format "%d placed (%d x %d + %d), %+.1f%% against the estimate" \
      $array_cells $copies $tile_cells $top_cells $deviation] "about 224,000, an estimate" REPORTED
  }
}

# static IR drop per rail, from both levels' signoff runs
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set status [catch {
  exec $python [file dirname [info script]]/ir_share.py --tile $::env(TILE_SIGNOFF) --top $::env(TOP_SIGNOFF) \
    --tile-db $::env(TILE_DB) --top-db $::env(TOP_DB) 2>@1
} ir_output]
set ir_rows 0
set ir_failures 0
set last_words ""
foreach line [split $ir_output \n] {
  set fields [split $line \t]
  if {[llength $fields] == 4} {
    result {*}$fields
    incr ir_rows
    if {[lindex $fields 3] eq "FAIL"} {
      incr ir_failures
    }
  } elseif {[string trim $line] ne "" && $line ne "child process exited abnormally"} {
    set last_words [string trim $line]
  }
}
if {$ir_rows == 0 || ($status && !$ir_failures)} {
  result ir_drop "ir_share.py gave no verdict ($last_words)" "at most 3% per rail" FAIL
}

close $output
puts "$failures failed, written to $::env(OUTPUT)"
if {$failures} {
  exit 1
}
