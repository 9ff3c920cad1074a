# Flat timing of lsu_top and its tiles in one mode at one corner
source [file join [file dirname [info script]] flat_design.tcl]
set mode [required FLAT_MODE]
set sdc [existing FLAT_SDC]
set exceptions [existing FLAT_EXCEPTIONS]

# Constraints
# The top's mode with both trees built, so that port budgets count from the
# clocks' mean arrival, then the exceptions that only the flat view needs.
set ::clock_tree_built 1
set ::budget_excluded_cells {^u_tile_\d+/}
foreach file [list $sdc $exceptions] {
  if {[catch {uplevel #0 [list source $file]} message]} {
    fail "$file: $message"
  }
}
set_propagated_clock [all_clocks]
puts "constraints: $sdc, $exceptions"

# The port budgets count from the mean over the top's own registers, as in
# the top's sign-off. The mean over both levels is listed beside it.
if {![info exists ::budget_reference_mean(core_clk)]} {
  fail "$sdc: the port budgets were not counted from the top's own registers"
}
set budget_mean [format %.1f $::budget_reference_mean(core_clk)]
set every_mean [format %.1f [mean_clock_arrival core_clk]]
puts "core_clk mean arrival: $budget_mean ps over the top's registers (budget reference), $every_mean ps over every register"

# Unconstrained endpoints and unclocked registers
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $output/check_setup.txt
set channel [open $output/check_setup.txt]
set unchecked [string trim [read $channel]]
close $channel
if {$unchecked ne ""} {
  puts [join [lrange [split $unchecked \n] 0 29] \n]
  fail "$mode $corner: check_setup reports unconstrained or unclocked points (all in $output/check_setup.txt)"
}
puts "check_setup: clean"

# Slack by where a path starts and ends
# A path belongs to a tile when both its ends lie in that tile, to the top
# when neither does, and is a crossing otherwise. Ports count as the top.
proc place_of {pin} {
  if {[regexp {^(u_tile_\d+)/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return top
}

proc ps {time} {
  format %.1f [sta::time_sta_ui $time]
}

set figures [dict create mode $mode corner $corner development $development core_clk_mean_ps $budget_mean core_clk_every_mean_ps $every_mean]
foreach {check side} {setup max hold min} {
  set worst {}
  set violating {}
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [$end slack]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start_place [place_of $start_pin]
    set end_place [place_of $end_pin]
    if {$start_place eq $end_place} {
      set group [expr {$start_place eq "top" ? "top" : "tile"}]
    } else {
      set group crossing
    }
    foreach key [list all $group] {
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
      }
    }
    if {$slack < 0} {
      set name [get_full_name $end_pin]
      if {![dict exists $violating $name] || $slack < [dict get $violating $name]} {
        dict set violating $name $slack
      }
    }
  }
  if {![dict exists $worst all]} {
    fail "$mode $corner: no $check path found"
  }
  foreach slack [dict values $violating] {
    set total [expr {$total + $slack}]
  }
  lassign [dict get $worst all] slack start end
  set worst_slack($check) $slack
  dict set figures ${check}_wns_ps [ps $slack]
  dict set figures ${check}_tns_ps [ps $total]
  dict set figures ${check}_violations [dict size $violating]
  dict set figures ${check}_start $start
  dict set figures ${check}_end $end
  foreach group {tile top crossing} {
    if {[dict exists $worst $group]} {
      lassign [dict get $worst $group] slack start end
      dict set figures ${check}_${group}_ps [ps $slack]
      dict set figures ${check}_${group}_path "$start -> $end"
    } else {
      dict set figures ${check}_${group}_ps none
      dict set figures ${check}_${group}_path none
    }
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $output/$check.rpt
}

# Electrical limits across the hierarchy
# A tile's Liberty view carries no slew limit on its input pins, so neither
# the top's flow nor its sign-off judges the slew that reaches a tile's pins.
# In the flat view every net ends on the kit's own cells, whose Liberty
# limits apply, with the constraints' own where they are tighter.
report_check_types -max_slew -max_capacitance -violators -digits 1 > $output/limits.rpt
report_check_types -max_slew -max_capacitance -digits 1 >> $output/limits.rpt
dict set figures slew_violations [sta::max_slew_violation_count]
dict set figures capacitance_violations [sta::max_capacitance_violation_count]
# These two return the constraints' user units, ps and fF.
dict set figures slew_slack_ps [format %.1f [sta::max_slew_check_slack]]
dict set figures capacitance_slack_ff [format %.1f [sta::max_capacitance_check_slack]]

# Figures
set channel [open $output/figures.txt w]
dict for {key value} $figures {
  puts $channel "$key\t$value"
}
close $channel
dict for {key value} $figures {
  puts [format "%-22s %s" $key $value]
}

set failures {}
foreach check {setup hold} {
  if {$worst_slack($check) < 0} {
    lappend failures "$check WNS [dict get $figures ${check}_wns_ps] ps at [dict get $figures ${check}_violations] endpoints"
  }
}
foreach {limit key} {slew slew_violations capacitance capacitance_violations} {
  if {[dict get $figures $key] > 0} {
    lappend failures "[dict get $figures $key] pins over their $limit limit (all in $output/limits.rpt)"
  }
}
if {[llength $failures]} {
  fail "$mode $corner: [join $failures {, }]"
}
puts "PASS $mode $corner"
