# Flat lsu_top: the kit's Liberty at one corner, both final netlists and their SPEF
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set path [required $name]
  if {![file readable $path]} {
    fail "$name: missing file $path"
  }
  return $path
}

sta::set_thread_count 1
set corner [required FLAT_CORNER]
if {$corner ni {SS FF}} {
  fail "FLAT_CORNER is $corner, not SS or FF"
}
set output [required FLAT_OUT]
file mkdir $output
set platform [required PLATFORM_DIR]
set tile_netlist [existing TILE_NETLIST]
set top_netlist [existing TOP_NETLIST]
set tile_spef [existing TILE_SPEF]

# The top's SPEF may only be left out for development, and the run is then
# marked as such in every report it writes.
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
if {$development && [info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) eq ""} {
  set top_spef ""
  puts "WARNING development run: the top has no SPEF, so its nets are timed without wires"
} else {
  set top_spef [existing TOP_SPEF]
}

# OpenROAD writes this date into a SPEF of estimated parasitics.
if {$top_spef ne ""} {
  set channel [open $top_spef]
  set header [read $channel 2000]
  close $channel
  if {[string match {*DATE "11:11:11 Fri 11 11, 1111"*} $header]} {
    if {!$development} {
      fail "$top_spef holds parasitics estimated from placement, not extracted ones"
    }
    puts "WARNING development run: $top_spef is estimated from placement"
  }
}

# Kit Liberty
# With scan_en held at 1 in shift, OpenSTA passes no clock through the kit's
# ICG, so every register behind a clock gate would go untimed. A run-time
# copy of the SEQ views drops the condition on the ICG's clock arc, as the
# sign-off command's own copy does.
suppress_msg 1212
suppress_msg 1111
file mkdir $output/liberty
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz} {
    lassign [split $group _] name release
    set liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$release
    if {![file readable $liberty]} {
      fail "missing file $liberty"
    }
    read_liberty $liberty
  }
  set kit_seq $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file readable $kit_seq]} {
    fail "missing file $kit_seq"
  }
  set channel [open $kit_seq]
  set text [read $channel]
  close $channel
  set dropped [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$dropped != 10} {
    fail "$kit_seq: $dropped conditional ICG clock arcs, expected one in each of the 10 ICG cells"
  }
  set seq $output/liberty/[file tail $kit_seq]
  set channel [open $seq w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $seq
}

# Netlists
# No black boxes, so that a cell without a view or a tile module that is not
# found stops the run.
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes lsu_top} message]} {
  fail "link: $message"
}
set tiles [lsort -dictionary [lmap cell [get_cells -regexp {u_tile_[0-9]+}] {get_full_name $cell}]]
if {![llength $tiles]} {
  fail "no u_tile_* instance in $top_netlist"
}
foreach tile $tiles {
  set cell [get_cells $tile]
  if {[get_property $cell ref_name] ne "lsu_tile" || [llength [get_cells -quiet $tile/*]] == 0} {
    fail "$tile is not linked to the lsu_tile netlist"
  }
}

# The linker drops a connection to a port that the tile's netlist lacks with
# only a warning, so the top's connections are compared with the tile's
# ports by name, and every tile pin must reach a net of the top.
set channel [open $top_netlist]
set text [read $channel]
close $channel
set ports [lsort -unique [lmap pin [get_pins [lindex $tiles 0]/*] {regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}}]]
foreach {match tile body} [regexp -all -inline {\ylsu_tile\s+(\S+)\s+\(([^;]*)\);} $text] {
  set connected [lsort -unique [lmap {match port} [regexp -all -inline {\.(\w+)\(} $body] {set port}]]
  if {$connected ne $ports} {
    fail "$tile: the top connects {[join $connected { }]}, the tile's netlist has {[join $ports { }]}"
  }
}
unset text
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      fail "[get_full_name $pin] is not connected in the top"
    }
  }
}
puts "tiles: [llength $tiles] ([join $tiles { }]), [llength $ports] ports each"

# Parasitics
# The top first: a tile's SPEF adds its port nets' wires to the top's
# networks, which reading the top afterwards would replace.
if {$top_spef ne ""} {
  read_spef $top_spef
}
set spef_copies $tiles
if {[info exists ::env(FLAT_SPEF_COPIES)] && $::env(FLAT_SPEF_COPIES) ne ""} {
  set spef_copies $::env(FLAT_SPEF_COPIES)
}
foreach tile $spef_copies {
  read_spef -path $tile $tile_spef
}

# Annotation
# A driver with no load needs no wire (the tree's dummy loads, dangling
# synchronizer inverters). Loads are counted on the timing graph's wire
# edges, which run across the hierarchy to the leaf pins.
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      $edges next
      incr count
    }
    $edges finish
  }
  return $count
}

# The report lists each driver one space in. A partially annotated driver is
# followed by its loads that lack wires, two spaces in.
report_parasitic_annotation -report_unannotated > $output/annotation.txt
set channel [open $output/annotation.txt]
set section ""
set counts {}
set entries {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    lappend entries [list $section $driver {}]
  } elseif {$section eq "partially unannotated" && [llength $entries] && [regexp {^  (\S+)$} $line -> load]} {
    lset entries end 2 [concat [lindex $entries end 2] [list $load]]
  } elseif {[string trim $line] ne ""} {
    fail "annotation: unparsed line '$line'"
  }
}
close $channel
if {[dict size $counts] != 2} {
  fail "annotation: report without both driver counts"
}

# Without the top's SPEF only the tiles' own wires are judged: a driver in
# the top, or one whose missing loads all lie in the top, is let through.
set missing {}
set skipped 0
set loadless 0
foreach entry $entries {
  lassign $entry section driver loads
  if {$section eq "unannotated" && [load_count [sta::get_port_pin_error pin $driver]] == 0} {
    incr loadless
    continue
  }
  if {$top_spef eq ""} {
    set tile_loads [lsearch -all -regexp $loads {^u_tile_\d+/}]
    if {![regexp {^u_tile_\d+/} $driver] || ($section ne "unannotated" && ![llength $tile_loads])} {
      incr skipped
      continue
    }
  }
  lappend missing "$section $driver"
}
if {$skipped} {
  puts "WARNING development run: $skipped drivers of the top left without parasitics"
}
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
  fail "annotation: [llength $missing] drivers with loads lack parasitics (first ones listed above, all in $output/annotation.txt)"
}
puts "annotation: complete, $loadless drivers without loads"
