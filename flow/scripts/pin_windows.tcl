# Pin bands in an abstract's obstructions
# write_abstract_lef -bloat_occupied_layers covers each layer with one
# rectangle, the pins included, and the router above then finds no access
# point on the pins (DRT-0073). Windows cut around each pin (two pitches on
# the pin layer, three on the layer above) gave access points, but left
# slivers of obstruction between neighbouring pins, which the router above
# takes as wide metal: the top's detailed route stalled at about 4,100
# spacing violations against them on the tiles' east and west edges.
#
# This opens one band along every edge that carries signal pins, as deep as
# the margin between the die and the core (the tile places no cell there), on
# each pin layer and the layer above. Inside the band the abstract shows the
# block's real shapes: its wires and vias on those layers, clipped to the
# band grown 0.2 um inwards (under the obstruction), go into the pin's own
# port where they are on a pin's net and into the obstructions otherwise,
# with the cuts between those layers. The router above
# then sees the exact metal beside each pin and the plain edge of the bloated
# obstruction behind the band. The LEF is rewritten in place; the block must
# be the routed one that the LEF was written from, and the patches its
# router's patches (wire_patches, read before extraction).

# rectangles of box minus the windows, by horizontal slabs
proc subtract_windows {box windows} {
  lassign $box x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    lappend ys [expr {max($y0, min($y1, $wy0))}] [expr {max($y0, min($y1, $wy1))}]
  }
  set ys [lsort -real -unique $ys]
  set rects {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set blocked {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 < $high && $wy1 > $low} {
        lappend blocked [list $wx0 $wx1]
      }
    }
    set x $x0
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span bx0 bx1
      if {$bx0 > $x} {
        lappend rects [list $x $low $bx0 $high]
      }
      set x [expr {max($x, $bx1)}]
    }
    if {$x < $x1} {
      lappend rects [list $x $low $x1 $high]
    }
  }
  return $rects
}

# box {x0 y0 x1 y1} clipped to band, or an empty list
proc clip_box {box band} {
  lassign $box x0 y0 x1 y1
  lassign $band bx0 by0 bx1 by1
  set x0 [expr {max($x0, $bx0)}]
  set y0 [expr {max($y0, $by0)}]
  set x1 [expr {min($x1, $bx1)}]
  set y1 [expr {min($y1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# shapes of one wire as {layer x0 y0 x1 y1} in database units, vias as their boxes
proc wire_shapes {wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes [$via getBoxes]
        # the shape's box is the via's extent: the origin follows from it
        set origin_x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
        set origin_y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
        foreach box $boxes {
          lappend shapes [list [[$box getTechLayer] getName] \
            [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# The router's patches (DEF "RECT" in a routed wire) by net name, as
# {layer x0 y0 x1 y1} in database units. The wire path iterator leaves them
# out, and the top's route once put a via 24 nm from a patch on a tile pin's
# wire that the abstract had not shown. The Tcl interface gives no patch's
# rectangle, so they are read from a DEF of the block written for the purpose.
# Extraction drops the patches from the database: this runs before it.
proc wire_patches {def_path} {
  write_def $def_path
  return [read_wire_patches $def_path]
}

proc read_wire_patches {def_path} {
  set channel [open $def_path]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    fail "$def_path: no NETS section"
  }
  set patches [dict create]
  set count 0
  foreach statement [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*(?:NETS\s+\d+\s*)?-\s+(\S+)} $statement -> net]} {
      continue
    }
    set found [regexp -all {\mRECT\M} $statement]
    set parsed 0
    foreach {-> layer x y dx0 dy0 dx1 dy1} [regexp -all -inline \
        {(?:ROUTED|NEW)\s+(\w+)(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+))*\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $statement] {
      dict lappend patches [string map {\\ {}} $net] \
        [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      incr parsed
    }
    if {$parsed != $found} {
      fail "$def_path: net $net has $found patches, $parsed of them read"
    }
    incr count $parsed
  }
  puts "pin bands: $count router patches read from $def_path"
  return $patches
}

proc open_pin_bands {lef_path patches} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # band of each edge that carries signal pins, and its layers
  set bands [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin]} {
          set edge west
          set band [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]]
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
          set band [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]]
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
          set band [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]]
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
          set band [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]]
        } else {
          fail "pin [$bterm getName] does not touch the die's edge"
        }
        set pin_layer [$box getTechLayer]
        set above [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
        dict set bands $edge box $band
        foreach layer [list $pin_layer $above] {
          if {$layer ne "NULL"} {
            dict set bands $edge layers [$layer getName] 1
          }
        }
      }
    }
  }
  if {[dict size $bands] == 0} {
    fail "no signal pin on the die's edge"
  }

  # Band rectangles by layer, metal and the cuts between band layers. The
  # block's shapes are taken from the band grown 0.2 um inwards, under the
  # obstruction behind it: a wire cut off at the band's inner edge would show
  # the router above a line end that the block does not have, and the top's
  # route kept five end-of-line keep-out markers against such ends.
  set reach [expr {round(0.2 * $dbu)}]
  set band_boxes [dict create]
  set shape_boxes [dict create]
  dict for {edge band} $bands {
    lassign [dict get $band box] x0 y0 x1 y1
    switch $edge {
      west  { set grown [list $x0 $y0 [expr {$x1 + $reach}] $y1] }
      east  { set grown [list [expr {$x0 - $reach}] $y0 $x1 $y1] }
      north { set grown [list $x0 [expr {$y0 - $reach}] $x1 $y1] }
      south { set grown [list $x0 $y0 $x1 [expr {$y1 + $reach}]] }
    }
    set layers [dict keys [dict get $band layers]]
    foreach name $layers {
      dict lappend band_boxes $name [dict get $band box]
      dict lappend shape_boxes $name $grown
      set layer [$tech findLayer $name]
      set upper [$layer getUpperLayer]
      if {$upper ne "NULL" && [[$upper getUpperLayer] getName] in $layers} {
        dict lappend band_boxes [$upper getName] [dict get $band box]
        dict lappend shape_boxes [$upper getName] $grown
      }
    }
  }

  # the block's shapes in the bands: pin nets' shapes to their pins
  set obstructions [dict create]
  set ports [dict create]
  set shape_count 0
  foreach net [$block getNets] {
    set owner ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        set owner [$bterm getName]
        break
      }
    }
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [wire_shapes $wire]
    }
    set net_name [string map {\\ {}} [$net getName]]
    if {[dict exists $patches $net_name]} {
      lappend shapes {*}[dict get $patches $net_name]
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    foreach shape $shapes {
      set name [lindex $shape 0]
      if {![dict exists $shape_boxes $name]} {
        continue
      }
      set is_cut [expr {[[$tech findLayer $name] getType] eq "CUT"}]
      foreach band [dict get $shape_boxes $name] {
        set clipped [clip_box [lrange $shape 1 4] $band]
        if {$clipped eq {}} {
          continue
        }
        # cuts stay whole
        set kept [expr {$is_cut ? [lrange $shape 1 4] : $clipped}]
        set rect [lmap value $kept {expr {double($value) / $dbu}}]
        if {$owner ne ""} {
          dict lappend ports $owner [list $name {*}$rect]
        } else {
          dict lappend obstructions $name $rect
        }
        incr shape_count
        break
      }
    }
  }

  set source [open $lef_path]
  set lines [split [read $source] \n]
  close $source

  set output {}
  set in_obs 0
  set in_port 0
  set pin ""
  set layer ""
  set cut 0
  set ports_written 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
      set pin [string map {\\ {}} $pin]
    } elseif {[regexp {^\s*PORT\s*$} $line]} {
      set in_port 1
    } elseif {$in_port && [regexp {^(\s*)END\s*$} $line -> indent]} {
      set in_port 0
      if {[dict exists $ports $pin]} {
        foreach shape [dict get $ports $pin] {
          lappend output "${indent}  LAYER [lindex $shape 0] ;"
          lappend output [format "${indent}    RECT  %.4f %.4f %.4f %.4f ;" {*}[lrange $shape 1 4]]
        }
        dict unset ports $pin
        incr ports_written
      }
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^(\s*)END\s*$} $line]} {
      set in_obs 0
      dict for {name rects} $obstructions {
        lappend output "    LAYER $name ;"
        foreach rect $rects {
          lappend output [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$rect]
        }
      }
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [dict exists $band_boxes $layer] \
                && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set windows [lmap band [dict get $band_boxes $layer] {lmap value $band {expr {double($value) / $dbu}}}]
      foreach rect [subtract_windows [list $x0 $y0 $x1 $y1] $windows] {
        lappend output [format "%sRECT  %.4f %.4f %.4f %.4f ;" $indent {*}$rect]
      }
      incr cut
      continue
    }
    lappend output $line
  }
  if {$cut == 0} {
    fail "$lef_path: no obstruction on a pin layer to open bands in"
  }
  if {[dict size $ports]} {
    fail "$lef_path: no port found for pins [dict keys $ports]"
  }

  set target [open $lef_path w]
  puts -nonewline $target [join $output \n]
  close $target
  puts "pin bands: [join [lmap edge [dict keys $bands] {format {%s on %s} $edge [join [dict keys [dict get $bands $edge layers]] ,]}] {; }]"
  puts "pin bands: $cut obstructions cut, $shape_count block shapes shown, $ports_written pins given their wires, in $lef_path"
}
