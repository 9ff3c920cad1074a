# Table of the flat timing sessions, against each level's own figures
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set output $::env(FLAT_OUT)
set sessions $::env(FLAT_SESSIONS)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set failures {}

# Sessions
foreach session $sessions {
  set folder $output/$session
  if {![file readable $folder/status]} {
    lappend failures "$session did not run"
    continue
  }
  set channel [open $folder/status]
  set status [string trim [read $channel]]
  close $channel
  if {$status ne "0"} {
    set reason "exit status $status"
    if {[file readable $folder/log.txt]} {
      set channel [open $folder/log.txt]
      foreach line [split [read $channel] \n] {
        if {[string match "FAIL *" $line]} {
          set reason [string range $line 5 end]
        }
      }
      close $channel
    }
    lappend failures "$session: $reason"
  }
  if {![file readable $folder/figures.txt]} {
    continue
  }
  set channel [open $folder/figures.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\w+)\t(.*)$} $line -> key value]} {
      fail "$folder/figures.txt: unparsed line '$line'"
    }
    dict set figures $session $key $value
  }
  close $channel
}

# The top alone: the flow's final report, timed on the tile's views with
# the functional constraints, setup at SS and hold at FF.
set top_report $::env(FLAT_TOP_REPORT)
set top_alone {}
if {[file readable $top_report]} {
  set channel [open $top_report]
  set text [read $channel]
  close $channel
  foreach {key check} {wns_ps setup hold_ps hold} {
    if {![regexp -line "^$key\\s+(\\S+)" $text -> value]} {
      fail "$top_report has no $key"
    }
    dict set top_alone $check $value
  }
}

# The tile alone: its sign-off figures, in the tile's mode that matches
set tile_report $::env(FLAT_TILE_REPORT)
set tile_text ""
if {[file readable $tile_report]} {
  set channel [open $tile_report]
  set tile_text [read $channel]
  close $channel
}
proc tile_alone {check mode corner} {
  set tile_mode [expr {$mode eq "shift" ? "shift" : "func"}]
  if {[regexp "\"${check}_slack_${tile_mode}_${corner}_ns\":\\s*(\[-0-9.eE+\]+)" $::tile_text -> value]} {
    return [format %.1f [expr {$value * 1000.0}]]
  }
  return -
}

# Table
set lines {}
if {$development} {
  lappend lines "DEVELOPMENT RUN: not a sign-off result (see each session's log for what was left out)" ""
}
lappend lines "Flat timing of lsu_top and its tiles, one session per mode and corner, slack in ps" ""
lappend lines [format "%-10s %-6s %10s %11s %11s %9s %10s  %s" Mode Corner "Setup WNS" "Setup TNS" "Setup ends" "Hold WNS" "Hold ends" Result]
foreach session $sessions {
  set corner [lindex [split $session _] end]
  set mode [string range $session 0 end-[expr {[string length $corner] + 1}]]
  set result [expr {[lsearch -glob $failures "$session*"] >= 0 ? "FAIL" : "pass"}]
  if {![dict exists $figures $session]} {
    lappend lines [format "%-10s %-6s %10s %11s %11s %9s %10s  %s" $mode $corner - - - - - $result]
    continue
  }
  set row [dict get $figures $session]
  lappend lines [format "%-10s %-6s %10s %11s %11s %9s %10s  %s" $mode $corner \
    [dict get $row setup_wns_ps] [dict get $row setup_tns_ps] [dict get $row setup_violations] \
    [dict get $row hold_wns_ps] [dict get $row hold_violations] $result]
  foreach check {setup hold} {
    if {[dict get $row ${check}_wns_ps] < 0 && $result ne "FAIL"} {
      lappend failures "$session: $check WNS [dict get $row ${check}_wns_ps] ps"
    }
  }
}

lappend lines "" "Worst paths"
foreach session $sessions {
  if {![dict exists $figures $session]} continue
  set row [dict get $figures $session]
  foreach check {setup hold} {
    lappend lines [format "%-16s %-5s %8s  %s -> %s" $session $check [dict get $row ${check}_wns_ps] \
      [dict get $row ${check}_start] [dict get $row ${check}_end]]
  }
}

lappend lines "" "Electrical limits in the flat view, every pin against its cell's Liberty limit:"
lappend lines [format "%-16s %9s %10s %10s %11s" Session "Slew over" "Slew slack" "Cap over" "Cap slack"]
foreach session $sessions {
  if {![dict exists $figures $session slew_violations]} continue
  set row [dict get $figures $session]
  lappend lines [format "%-16s %9s %7s ps %10s %8s fF" $session [dict get $row slew_violations] \
    [dict get $row slew_slack_ps] [dict get $row capacitance_violations] [dict get $row capacitance_slack_ff]]
}

lappend lines "" "Port budgets count from the mean core_clk arrival over the top's own registers, as in its sign-off:"
lappend lines [format "%-16s %11s %14s" Session "Top's mean" "Every register"]
foreach session $sessions {
  if {[dict exists $figures $session core_clk_mean_ps]} {
    lappend lines [format "%-16s %8s ps %11s ps" $session [dict get $figures $session core_clk_mean_ps] \
      [dict get $figures $session core_clk_every_mean_ps]]
  }
}

lappend lines "" "Against each level alone" ""
lappend lines "Flat slack is split into paths inside one tile, inside the top and between them."
if {[dict size $top_alone]} {
  lappend lines "Top alone: $top_report (functional, on the tile's views)."
} else {
  lappend lines "Top alone: not compared, $top_report is missing."
}
if {$tile_text ne ""} {
  lappend lines "Tile alone: $tile_report (its worst path of any kind, ports included)."
} else {
  lappend lines "Tile alone: not compared, $tile_report is missing."
}
lappend lines "" [format "%-10s %-6s %-6s %10s %11s %9s %10s %9s" Mode Corner Check "Flat tile" "Tile alone" "Flat top" "Top alone" Crossing]
foreach session $sessions {
  if {![dict exists $figures $session]} continue
  set row [dict get $figures $session]
  set mode [dict get $row mode]
  set corner [dict get $row corner]
  foreach {check alone_corner} {setup SS hold FF} {
    set top -
    if {$mode eq "func" && $corner eq $alone_corner && [dict exists $top_alone $check]} {
      set top [dict get $top_alone $check]
    }
    lappend lines [format "%-10s %-6s %-6s %10s %11s %9s %10s %9s" $mode $corner $check \
      [dict get $row ${check}_tile_ps] [tile_alone $check $mode $corner] \
      [dict get $row ${check}_top_ps] $top [dict get $row ${check}_crossing_ps]]
  }
}

lappend lines ""
if {$development} {
  lappend failures "development run, not a sign-off result"
}
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
} else {
  lappend lines "PASS every mode and corner"
}

set channel [open $output/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
