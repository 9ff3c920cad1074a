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
  source [file dirname [info script]]/pin_windows.tcl
  open_pin_bands $build/abstract/$::env(TOP).lef
}
