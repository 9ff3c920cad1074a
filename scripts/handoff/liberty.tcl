# Liberty of a level at every corner, read back and held to the pins of its LEF
source [file dirname [info script]]/kit.tcl

set design $::env(DESIGN)
set folder $::env(HANDOFF_LEVEL)

set lef [open $folder/$design.lef]
set text [read $lef]
close $lef
if {![regexp -lineanchor "^MACRO $design\$(.*)^END $design\$" $text -> macro]} {
  fail "no MACRO $design in $folder/$design.lef"
}
set lef_pins [regexp -all -inline -line -- {^\s*PIN\s+(\S+)\s*$} $macro]
set lef_pins [lsort [lmap {line name} $lef_pins {set name}]]
if {![llength $lef_pins]} {
  fail "MACRO $design in $folder/$design.lef has no pins"
}

foreach corner {ss tt ff} {
  set path $folder/${design}_$corner.lib
  read_liberty $path
  set library ${design}_$corner
  if {![llength [get_libs -quiet $library]]} {
    fail "$path holds no library $library"
  }
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    fail "$path has no cell $design"
  }

  # A bus is listed along with its bits, so only names without bits are kept.
  set names [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
  set pins [lsort [lmap name $names {
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    set name
  }]]
  if {$pins ne $lef_pins} {
    set only_lib [lmap name $pins {if {$name in $lef_pins} continue; set name}]
    set only_lef [lmap name $lef_pins {if {$name in $pins} continue; set name}]
    fail "$path and the LEF differ in pins: [llength $only_lib] only in the Liberty ([lrange $only_lib 0 4]), [llength $only_lef] only in the LEF ([lrange $only_lef 0 4])"
  }
  puts "read-back: $path, cell $design with the LEF's [llength $pins] pins"
}
