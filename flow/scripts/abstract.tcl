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
# A file that the constraints source from their own folder is copied the same
# way beside them.
proc copy_without_drivers {source_path target_path} {
  set source [open $source_path]
  set target [open $target_path w]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell} $line]} continue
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

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $build/abstract/$::env(TOP)_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$::env(TOP).lef
  source [file dirname [info script]]/pin_windows.tcl
  open_pin_bands $build/abstract/$::env(TOP).lef
}
