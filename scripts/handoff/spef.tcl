# SPEF of a level read back on its hand-off netlist at SS
source [file dirname [info script]]/kit.tcl
suppress_msg 1212 1111

set design $::env(DESIGN)
read_kit_liberty ss
foreach library $::env(BLOCK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design

# A SPEF written for another netlist names nets and pins that this one lacks.
sta::redirect_string_begin
read_spef $::env(SPEF)
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings reading $::env(SPEF), the first: [lindex $warnings 0]"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# An output left open (a clock-tree dummy load's) or a net that only its
# driver touches has no wire, so the extraction writes nothing for it. Every
# other driver listed is a net without parasitics.
set sections 0
set open_outputs 0
set driver_only 0
set unannotated {}
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
    incr sections
    continue
  }
  if {!$sections || ![regexp {^\s+(\S+)$} $line -> driver]} {
    fail "unparsed line in the annotation report: $line"
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $driver]]} {
    set net [get_nets -quiet $driver]
  } else {
    fail "the annotation report names $driver, which is in neither the pins nor the ports of $design"
  }
  if {$net eq "" || $net eq "NULL"} {
    incr open_outputs
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] == 0} {
    incr driver_only
    continue
  }
  lappend unannotated $driver
}
if {$sections != 2} {
  fail "the annotation report has $sections of its 2 sections"
}

set nets [llength [get_nets *]]
puts "read-back: $design SPEF on its netlist, $nets nets, [llength $unannotated] loaded nets without parasitics, $open_outputs open outputs and $driver_only nets with only a driver"
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets of $design have no parasitics in $::env(SPEF), for example [lrange $unannotated 0 4]"
}
