# Setup and hold arcs of a level's Liberty view, with the level's derates and the input's slew
#
# write_timing_model sets the derates aside while it times the level and
# writes one scalar margin per input at zero input slew. The level above
# applies its derates to delay arcs only, never to checks, so a view's setup
# margin on a tile input came out 36 ps short of flat timing at SS (run
# lsu_top_restitch_i, req_ready into req_addr), and a slow input added 19 ps
# more. Each setup and hold arc is therefore timed again here, with the
# level's own derates, at every slew of the index below, and written as a
# table over the constrained pin's transition.

namespace eval view_checks {
  variable slews {10 40 100 200 320}
}

# Worst margin of every register check reached from one edge of one input,
# as {setup hold}, in ps. Either is empty where no check is reached.
proc view_checks::margins {port edge} {
  set setup ""
  set hold ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check] && ![$end is_path_delay]} continue
    set data [$end data_arrival_time]
    set clock [$end target_clk_delay]
    set check [$end margin]
    if {[$end min_max] eq "max"} {
      set margin [expr {($data - $clock + $check) * 1e12}]
      if {$setup eq "" || $margin > $setup} { set setup $margin }
    } else {
      set margin [expr {($clock - $data + $check) * 1e12}]
      if {$hold eq "" || $margin > $hold} { set hold $margin }
    }
  }
  list $setup $hold
}

# {port {setup_rise setup_fall hold_rise hold_fall}} for every data input
proc view_checks::all_margins {ports} {
  set found {}
  foreach port $ports {
    set values {}
    foreach edge {rise fall} {
      lappend values {*}[margins $port $edge]
    }
    lassign $values setup_rise hold_rise setup_fall hold_fall
    dict set found [get_full_name $port] [list $setup_rise $setup_fall $hold_rise $hold_fall]
  }
  return $found
}

# Scalar setup and hold values of each input pin in a view written by
# write_timing_model, as {pin {setup_rise setup_fall hold_rise hold_fall}}.
# The view is read line by line in the layout that write_timing_model gives.
proc view_checks::read_scalars {text} {
  set found {}
  set pin ""
  set type ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set pin $name
      set input 0
      set values {"" "" "" ""}
    } elseif {$pin ne "" && [regexp {^      direction : input;$} $line]} {
      set input 1
    } elseif {$pin ne "" && [regexp {^        timing_type : (setup|hold)_rising;$} $line -> type]} {
    } elseif {$pin ne "" && [regexp {^        timing_type : } $line]} {
      set type ""
    } elseif {$type ne "" && [regexp {^        (rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
    } elseif {$type ne "" && $edge ne "" && [regexp {^          values\("([-0-9.]+)"\);$} $line -> value]} {
      lset values [expr {($type eq "hold" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}] $value
      set edge ""
    } elseif {$pin ne "" && $line eq "    \}"} {
      if {$input && [lsearch -not -exact $values ""] >= 0} {
        dict set found $pin $values
      }
      set pin ""
      set type ""
    }
  }
  return $found
}

# The view's own arcs, timed here without derates at zero slew, must come out
# as write_timing_model gave them, or the margins below would not be the ones
# the model stands for.
proc view_checks::compare {written timed} {
  set misses {}
  dict for {pin values} $written {
    if {![dict exists $timed $pin]} {
      lappend misses "$pin: in the view, but no check is reached from it"
      continue
    }
    foreach value $values retimed [dict get $timed $pin] name {setup_rise setup_fall hold_rise hold_fall} {
      if {($value eq "") != ($retimed eq "")} {
        lappend misses "$pin $name: view '$value', timed '$retimed'"
      } elseif {$value ne "" && abs($value - $retimed) > 0.5} {
        lappend misses [format "%s %s: view %.2f ps, timed %.2f ps" $pin $name $value $retimed]
      }
    }
  }
  dict for {pin values} $timed {
    if {![dict exists $written $pin] && [lsearch -not -exact $values ""] >= 0} {
      lappend misses "$pin: checks reached, but no arc in the view"
    }
  }
  return $misses
}

# The view with each scalar check replaced by a table over input slew, and
# with the level's slew limit on every data input that has checks
proc view_checks::rewrite {text tables max_slew} {
  variable slews
  set index [join $slews ", "]
  set lines {}
  set pin ""
  set type ""
  set template_done 0
  set in_template 0
  set replaced 0
  foreach line [split $text \n] {
    if {[regexp {^  lu_table_template\(template_1\) \{$} $line]} {
      set in_template 1
    } elseif {$in_template && $line eq "  \}"} {
      lappend lines $line "  lu_table_template(check_slew) \{" "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"$index\");" "  \}"
      set in_template 0
      set template_done 1
      continue
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set pin [expr {[dict exists $tables $name] ? $name : ""}]
    } elseif {$pin ne "" && [regexp {^      direction : input;$} $line]} {
      lappend lines $line "      max_transition : $max_slew;"
      continue
    } elseif {$pin ne "" && [regexp {^        timing_type : (setup|hold)_rising;$} $line -> type]} {
    } elseif {$pin ne "" && [regexp {^        timing_type : } $line]} {
      set type ""
    } elseif {$pin ne "" && $type ne "" && [regexp {^        (rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
      set position [expr {($type eq "hold" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
      set values [lindex [dict get $tables $pin] $position]
      if {[llength $values] != [llength $slews] || [lsearch -exact $values ""] >= 0} {
        error "pin $pin: no $type margin at every slew for the $edge edge"
      }
      lappend lines "        ${edge}_constraint(check_slew) \{" "          index_1(\"$index\");" \
        "          values(\"[join [lmap value $values {format %.5f $value}] {, }]\");"
      set skip_values 1
      incr replaced
      continue
    } elseif {[info exists skip_values] && $skip_values} {
      if {![regexp {^          values\("[-0-9.]+"\);$} $line]} {
        error "pin $pin: unexpected line after a scalar constraint: $line"
      }
      set skip_values 0
      continue
    } elseif {$line eq "    \}"} {
      set pin ""
      set type ""
    }
    lappend lines $line
  }
  if {!$template_done} {
    error "the view has no lu_table_template(template_1) to follow"
  }
  set expected 0
  dict for {pin columns} $tables {
    foreach column $columns {
      if {[llength $column] && [lsearch -exact $column ""] < 0} {
        incr expected
      }
    }
  }
  if {$replaced != $expected} {
    error "replaced $replaced scalar checks, expected $expected"
  }
  join $lines \n
}

# Rewrite the view at path, timed on the level's one clock. The derate lines
# of the constraints at sdc are set again after the comparison.
proc view_checks::apply {path sdc} {
  variable slews
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    fail "view checks need a level with one clock, this one has [llength $clocks]"
  }
  set data_inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en VDD VSS}} continue
    set port
  }]
  foreach port $data_inputs {
    set_input_delay 0 -clock $clocks $port
  }

  set channel [open $path]
  set text [read $channel]
  close $channel
  set written [read_scalars $text]
  if {![dict size $written]} {
    fail "$path has no scalar setup and hold arcs"
  }

  # the model again, without derates at zero slew
  set channel [open $sdc]
  set derates [regexp -all -inline -line {^\s*set_timing_derate\s.*$} [read $channel]]
  close $channel
  if {![llength $derates]} {
    fail "$sdc sets no derate"
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_input_transition 0 $data_inputs
  set misses [compare $written [all_margins $data_inputs]]
  if {[llength $misses]} {
    puts [join [lrange $misses 0 19] \n]
    fail "[llength $misses] checks of the written view differ from their timing here"
  }
  puts "view checks: [dict size $written] inputs agree with write_timing_model at zero slew without derates"
  foreach line $derates {
    uplevel #0 $line
  }

  # derated margins at each slew
  set tables {}
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    dict for {pin values} [all_margins $data_inputs] {
      if {![dict exists $written $pin]} continue
      if {![dict exists $tables $pin]} {
        dict set tables $pin {{} {} {} {}}
      }
      set columns [dict get $tables $pin]
      foreach value $values position {0 1 2 3} {
        lset columns $position end+1 $value
      }
      dict set tables $pin $columns
    }
  }

  # The largest slew of the index is also the inputs' limit, so the level
  # above repairs any pin that would leave the table.
  set channel [open $path w]
  puts -nonewline $channel [rewrite $text $tables [lindex $slews end]]
  close $channel
  puts "view checks: [dict size $tables] inputs written with derated setup and hold over [join $slews {, }] ps"
}
