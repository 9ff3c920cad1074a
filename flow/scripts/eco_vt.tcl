# Electrical ECO of a detailed route by threshold flavor: reads INPUT_DB
# (and, at the top, the tile's Liberty from TILE_ABSTRACT); with ECO_SWAPS
# unset it finds the swaps and writes them to SWAP_LIST, and with ECO_SWAPS
# set it applies that list and writes OUTPUT_DB.
# The route is extracted and timed at both corners. The driver of each net
# whose slew or load comes within 3% of its limit takes the next faster
# threshold flavor of the same cell (RVT to LVT, LVT to SLVT). The flavors of
# a cell share their layout, so no wire moves and the tile's abstract keeps
# its shapes; a register so swapped leaves the RVT rule for registers, and
# the list names it. A limit still broken, or setup or hold below zero after
# the swaps, stops the stage.
# Extraction drops the router's patches from the database in memory, so the
# swaps are found in one session and applied in a second one that never
# extracts. The first restitched tile's route left one net (a register's QN
# with 32 loads) 4.4 ps over the 320 ps slew limit at SS.
source [file dirname [info script]]/setup.tcl
if {$::env(LEVEL) eq "lsu_top"} {
  set abstract [expr {[info exists ::env(TILE_ABSTRACT)] ? $::env(TILE_ABSTRACT) : "build/lsu_tile/abstract"}]
  foreach corner $corners {
    read_liberty -corner $corner $abstract/lsu_tile_$corner.lib
  }
}

if {[info exists ::env(ECO_SWAPS)]} {
  set channel [open $::env(ECO_SWAPS)]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^swap (\S+) (\S+) (\S+)$} $line -> cell from to]} {
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        fail "swap list names $cell as $from, which the database does not hold"
      }
      set master [[ord::get_db] findMaster $to]
      if {$master eq "NULL" || ![$inst swapMaster $master]} {
        fail "$cell could not take $to"
      }
      incr count
    }
  }
  close $channel
  puts "applied $count swaps"
  write_db $::env(OUTPUT_DB)
  exit 0
}

# The constraints come after the parasitics, so that the port budgets count
# from the register nearest the mean arrival on the extracted trees, as in
# sign-off; the parasitics are read again for the ports' loads. Read before
# them, the top's budgets counted from wireless arrivals, and this stage put
# setup at -6.7 ps on the database that the routed ECO had judged at
# +12.1 ps (release run at 84b4109).
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_vt.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_vt.spef
}
read_constraints $::env(SDC_FLOW)
foreach corner $corners {
  read_spef -corner $corner $build/eco_vt.spef
}

set margin 0.97
set slew_limit_ps 320

# A macro's pins have no limit in its Liberty (the tile's have none), so the
# design-wide limits set here would judge them alone; they are left out, as
# sign-off leaves them out.
proc is_block_pin {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return 0
  }
  [[sta::sta_to_db_inst [get_cells -of_objects $pins]] getMaster] isBlock
}

# Pins listed as violators by report_check_types, in the current limits
proc violators {} {
  set text ""
  tee -variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]
        && ![is_block_pin $pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

set report [open $build/reports/eco_vt.txt w]
puts $report "before"
puts $report "wns_ps          [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "hold_ps         [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $report "over limit      [llength [violators]] pins"

# Limits tightened by the margin for the search (the SDC is in ps)
set_max_transition [expr {$slew_limit_ps * $margin}] [current_design]
set swaps {}
for {set round 1} {$round <= 3} {incr round} {
  set pins [violators]
  if {![llength $pins]} {
    break
  }
  set drivers {}
  foreach name $pins {
    # a violator is a cell pin or a port of the design
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports $name]
    }
    set net [get_nets -of_objects $object]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach cell [dict keys $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set master [[$inst getMaster] getName]
    set target [faster $master]
    if {$target eq ""} {
      puts $report "no faster flavor of $cell ($master)"
      continue
    }
    replace_cell [get_cells $cell] [lindex [get_lib_cells $target] 0]
    lappend swaps "swap [$inst getName] $master $target"
  }
}
puts $report "swapped         [llength $swaps] cells"
foreach line $swaps {
  puts $report "  $line"
}

# The figures after, against Liberty's limit
set_max_transition $slew_limit_ps [current_design]
set left [violators]
puts $report "after"
puts $report "wns_ps          [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "hold_ps         [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $report "over limit      [llength $left] pins"
close $report
puts [read [open $build/reports/eco_vt.txt]]
if {[llength $left]} {
  fail "[llength $left] pins over their slew or capacitance limit after the swaps: $left"
}
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  fail "negative slack after the swaps"
}
set channel [open $::env(SWAP_LIST) w]
puts -nonewline $channel [join $swaps \n]
if {[llength $swaps]} {
  puts $channel ""
}
close $channel
