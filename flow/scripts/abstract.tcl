# Abstract of a level for the one above: LEF, and Liberty at the session's one corner
source [file dirname [info script]]/setup.tcl

# With several corners loaded, every view would get the slow corner's
# clock-to-output, so each session holds exactly one.
set corner [lindex $corners 0]

# hardened blocks inside the level, timed by their own view of the same corner
set abstract [expr {[info exists ::env(TILE_ABSTRACT)] ? $::env(TILE_ABSTRACT) : "build/lsu_tile/abstract"}]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty -corner $corner $abstract/[$master getName]_$corner.lib
    }
  }
}

# A database with a clock tree is timed with propagated clocks, so the views
# carry the level's insertion delay, which the tree above allows for.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are timed from the functional constraints without driving cells.
# It sets the port delays aside, so they are left out too, and the checks
# below give each input its own.
# A file that the constraints source from their own folder is copied the same
# way beside them.
proc copy_without_drivers {source_path target_path} {
  set source [open $source_path]
  set target [open $target_path w]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_(driving_cell|input_delay|output_delay)} $line]} continue
    if {[regexp {\[file dirname \[info script\]\]\s+([\w.]+)\]} $line -> neighbour]} {
      copy_without_drivers [file join [file dirname $source_path] $neighbour] \
        [file join [file dirname $target_path] $neighbour]
    }
    puts $target $line
  }
  close $source
  close $target
}
file mkdir $build/abstract
copy_without_drivers $::env(SDC_FUNC) $build/abstract/views_func.sdc
read_constraints $build/abstract/views_func.sdc

# The level above drives the clock pin through its tree, whose slew moves the
# level's own insertion delay. It is given here per corner where the level
# sets it (VIEW_CLOCK_SLEW, as corner:ps pairs).
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
if {[info exists ::env(VIEW_CLOCK_SLEW)] && $::env(VIEW_CLOCK_SLEW) ne ""} {
  set clock_slews [dict create {*}[string map {: " "} $::env(VIEW_CLOCK_SLEW)]]
  if {![dict exists $clock_slews $corner]} {
    fail "VIEW_CLOCK_SLEW gives no slew for corner $corner"
  }
  set_input_transition [dict get $clock_slews $corner] $clock_ports
}

# A routed database is extracted, a placed one estimated.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extracted parasitics are written and read back, as in the final stage.
# Taken straight from extract_parasitics, the tile's clock port net had none,
# and the views put its registers' mean arrival at 194 ps at SS against 269 ps
# with the written SPEF, so the top's tree clocked the tiles about 100 ps late.
source [file dirname [info script]]/pin_windows.tcl
set patches {}
if {$routed && $corner eq "ss"} {
  set patches [wire_patches $build/abstract/$::env(TOP)_patches.def]
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/abstract/$::env(TOP)_$corner.spef
  read_spef $build/abstract/$::env(TOP)_$corner.spef
} else {
  estimate_parasitics -placement
}

set view $build/abstract/$::env(TOP)_$corner.lib
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $view

# A tile's view is read with the top's derates, which never reach a check,
# so its setup and hold arcs are timed again with its own.
if {[info exists ::env(VIEW_CHECKS)] && $::env(VIEW_CHECKS) eq "1"} {
  source [file dirname [info script]]/view_checks.tcl
  view_checks::apply $view $build/abstract/views_func.sdc
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$::env(TOP).lef
  open_pin_bands $build/abstract/$::env(TOP).lef $patches
}

# Insertion delay for the level above
# The mean arrival at the level's registers after each clock pin, as the
# level above counts it, against the pin's slew. The top times the pin as
# the view's lumped capacitance, while flat timing lets the port net's
# resistance shield the driver and gives the first buffers a sharper edge
# than an ideal ramp at the port. A single figure from a 60 ps ramp put the
# tiles 7.1 to 7.6 ps later at SS than flat timing (run lsu_tile_insertion).
# Each clock port is therefore driven by one buffer after another, and the
# registers' mean on the extracted net is set against the pin's arrival and
# slew on the view's capacitance alone. The buffers span the pin slews that
# the top's tree gives.
# A driven port's arrival counts only part of the buffer's delay (24.8 of
# BUFx4's 55 ps at SS), the same part on both nets, so the difference holds.
# The buffer's input slew moves the figure by 0.1 ps at most and is left at
# zero.
# It is measured after the view is written: measured before, the view's
# clock-to-output arcs came out 11.5 ps slower at SS than the same database's
# view without it.
if {$::clock_tree_built} {
  set channel [open $view]
  set view_text [read $channel]
  close $channel
  set drivers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

  set channel [open $build/abstract/$::env(TOP)_${corner}_insertion.txt w]
  puts $channel "# $::env(TOP) at $corner: clock, slew at the clock pin, mean arrival at the registers after the pin (ps), buffer that drives the pin (generated by flow/scripts/abstract.tcl)"
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set port [get_ports [get_full_name [get_property [get_clocks $clock] sources]]]
    set port_name [get_full_name $port]
    set net [[[sta::find_pin $port_name] term] net]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      fail "$port_name drives no cell"
    }
    set pattern [format {pin\("%s"\)\s*\{[^{}]*capacitance : ([0-9.]+);} $port_name]
    if {![regexp $pattern $view_text -> capacitance]} {
      fail "$view gives no capacitance on $port_name"
    }
    if {[info exists clock_slews]} {
      puts $channel [format "view_slew %s %s" $clock [dict get $clock_slews $corner]]
    }

    set register_means {}
    foreach driver $drivers {
      set_driving_cell -lib_cell $driver -pin Y $port
      lappend register_means [mean_clock_arrival $clock]
    }

    # the view's capacitance in place of the extracted net
    set_load -subtract_pin_load $capacitance $net
    set rows {}
    foreach driver $drivers register_mean $register_means {
      set_driving_cell -lib_cell $driver -pin Y $port
      sta::worst_slack_cmd max
      set load [lindex $loads 0]
      set arrivals [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
      if {![dict exists $arrivals $clock]} {
        fail "$clock has no arrival at [get_full_name $load]"
      }
      set pin_arrival [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]
      lappend rows [list [get_property $load slew_max_rise] [expr {$register_mean - $pin_arrival}] $driver]
    }
    foreach row [lsort -real -index 0 $rows] {
      puts $channel [format "%s %.2f %.2f %s" $clock {*}$row]
    }
  }
  close $channel
}
