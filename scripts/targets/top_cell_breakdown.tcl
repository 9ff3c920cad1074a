# Cells of lsu_top databases by category: reads INPUT_DB (one or more), writes OUTPUT
# Every instance must fall into exactly one category. A name that no rule
# knows, or a count that does not add up, fails the script, so that a cell
# added by a later flow change cannot hide in the logic rows.

proc fail {message} {
  puts stderr "top_cell_breakdown: $message"
  exit 1
}

set categories {
  tile         "tile instances"
  fill         "fill cells"
  decap        "decap cells"
  endcap       "endcap cells"
  tap          "tap cells"
  port         "port buffers (input*, output*)"
  scan         "scan buffers (scan_in_buffer_*, scan_out_buffer_*)"
  clock        "clock tree cells (clkbuf*, clkload*, clock_*, delaybuf*)"
  hold         "hold buffers (hold*)"
  repair       "repair buffers (place*, wire*, load_slew*, rebuffer*, split*, ...)"
  tie          "tie cells"
  clamp        "isolation clamps (u_clamp_*)"
  gate         "isolation input gates"
  register     "registers"
  logic        "combinational logic"
}

# Pins of the tile that the top gates with the isolation register
set gated_pins {in_valid out_ready req_ready rsp_valid stat_req}

proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# input gates: the first cell ahead of each gated tile pin that is not a buffer
proc find_gates {block} {
  global gated_pins
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      regsub {\[.*$} [[$iterm getMTerm] getName] {} pin
      if {$pin ni $gated_pins} continue
      set net [$iterm getNet]
      while {[set source [driver $net]] ne ""} {
        set cell [$source getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} {
          dict set gates [$cell getName] 1
          break
        }
        set net [[$cell findITerm A] getNet]
      }
    }
  }
  return $gates
}

# clock tree: every cell reached from the clock ports before a register or tile
proc find_clock_cells {block} {
  set cells [dict create]
  set nets {}
  foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "no $port port in [$block getName]"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Hold buffers by where they sit: behind an input port, ahead of a scan-in
# pin, or elsewhere
proc hold_paths {block} {
  set counts [dict create input 0 scan 0 other 0]
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set first $inst
    while {[set source [driver [[$first findITerm A] getNet]]] ne "" && [regexp {^hold[0-9]+$} [[$source getInst] getName]]} {
      set first [$source getInst]
    }
    if {$source eq "" || [regexp {^input[0-9]+$} [[$source getInst] getName]]} {
      dict incr counts input
      continue
    }
    set place other
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[regexp {^hold[0-9]+$} [$sink getName]]} {
          lappend nets [[$sink findITerm Y] getNet]
        } elseif {[[$sink getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
          set place scan
        }
      }
    }
    dict incr counts $place
  }
  return $counts
}

proc category {inst gates clock_cells} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  if {[$master isBlock]} { return tile }
  if {$type eq "CORE_SPACER"} {
    return [expr {[string match DECAP* $cell] ? "decap" : "fill"}]
  }
  if {$type eq "CORE_WELLTAP"} {
    if {[string match PHY_EDGE_ROW_* $name]} { return endcap }
    if {[string match TAP_TAPCELL_ROW_* $name]} { return tap }
    return ""
  }
  if {[string match DECAP* $cell]} { return decap }
  if {[dict exists $clock_cells $name] || [regexp {^(clkbuf_|clkload[0-9]|clock_|delaybuf_)} $name]} { return clock }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return port }
  if {[regexp {^scan_(in|out)_buffer_[0-9]+$} $name]} { return scan }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  if {[regexp {^(place|wire|load_slew|rebuffer|split|repeater|max_cap|max_length|fanout)[0-9]+$} $name]} { return repair }
  if {[string match TIE* $cell]} { return tie }
  if {[regexp {^u_isolation_[0-9]+\.u_clamp_[a-z_]+\.g_bit\\?\[[0-9]+\\?\]\.u_and$} $name]} { return clamp }
  if {[dict exists $gates $name]} { return gate }

  # What is left must carry a name from synthesis, generated or hierarchical.
  if {![regexp {^_[0-9]+_$|[.$]} $name]} { return "" }
  return [expr {[$master isSequential] ? "register" : "logic"}]
}

proc breakdown {path} {
  global categories
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "no block in $path"
  }
  set block [$chip getBlock]
  set gates [find_gates $block]
  set clock_cells [find_clock_cells $block]

  set counts [dict create]
  foreach {key label} $categories {
    dict set counts $key 0
  }
  set total 0
  set unknown {}
  foreach inst [$block getInsts] {
    incr total
    set key [category $inst $gates $clock_cells]
    if {$key eq ""} {
      lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    dict incr counts $key
  }
  if {[llength $unknown]} {
    fail "[llength $unknown] cells of $path in no category: [join [lrange $unknown 0 4] {, }]"
  }
  set sum [tcl::mathop::+ {*}[dict values $counts]]
  if {$sum != $total} {
    fail "$path: categories add up to $sum of $total instances"
  }

  # the count that the target check and the final report use
  dict set counts placed [expr {$total - [dict get $counts tile] - [dict get $counts fill] \
    - [dict get $counts decap] - [dict get $counts endcap] - [dict get $counts tap]}]
  dict set counts total $total
  dict for {place count} [hold_paths $block] {
    dict set counts hold_$place $count
  }
  if {[dict get $counts hold_input] + [dict get $counts hold_scan] + [dict get $counts hold_other] != [dict get $counts hold]} {
    fail "$path: hold buffers by path do not add up to [dict get $counts hold]"
  }
  odb::dbDatabase_destroy $db
  return $counts
}

set databases $::env(INPUT_DB)
if {![llength $databases]} {
  fail "INPUT_DB names no database"
}
set columns {}
foreach path $databases {
  lappend columns [file rootname [file tail $path]] [breakdown $path]
}

# table, one column per database
set output [open $::env(OUTPUT) w]
set row "%-70s"
set header [format $row category]
foreach {stage counts} $columns {
  append header [format " %20s" $stage]
}
puts $output $header
set rows [concat $categories {
  placed       "placed cells (no tiles, fill, decap, endcaps or taps)"
  total        "all instances"
  hold_input   "hold buffers behind an input port or its port buffer"
  hold_scan    "hold buffers ahead of a scan-in pin"
  hold_other   "other hold buffers"
}]
foreach {key label} $rows {
  set line [format $row $label]
  foreach {stage counts} $columns {
    append line [format " %20d" [dict get $counts $key]]
  }
  puts $output $line
}
close $output

set text [open $::env(OUTPUT)]
puts [read $text]
close $text
