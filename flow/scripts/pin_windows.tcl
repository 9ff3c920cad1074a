# Pin windows in an abstract's obstructions
# write_abstract_lef -bloat_occupied_layers covers each layer with one
# rectangle, the pins included, and the router above then finds no access
# point on the pins (DRT-0073): it reaches a block's pin by a via from the
# layer above. This cuts a window around every signal pin out of the
# obstructions of its own layer (one track pitch wide) and of the layer above
# (two pitches, which the via's landing and its line end need), and
# rewrites the LEF in place. The block must be the one that the LEF was
# written from.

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

proc open_pin_windows {lef_path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]

  # windows by layer, in microns
  set windows [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_layer [$box getTechLayer]
        set above [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
        foreach layer [list $pin_layer $above] pitches {2 3} {
          if {$layer eq "NULL"} {
            continue
          }
          set pitch [expr {$pitches * [$layer getPitch]}]
          dict lappend windows [$layer getName] [list \
            [expr {double([$box xMin] - $pitch) / $dbu}] [expr {double([$box yMin] - $pitch) / $dbu}] \
            [expr {double([$box xMax] + $pitch) / $dbu}] [expr {double([$box yMax] + $pitch) / $dbu}]]
        }
      }
    }
  }

  set source [open $lef_path]
  set lines [split [read $source] \n]
  close $source

  set output {}
  set in_obs 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [dict exists $windows $layer] \
                && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      foreach rect [subtract_windows [list $x0 $y0 $x1 $y1] [dict get $windows $layer]] {
        lappend output [format "%sRECT  %.4f %.4f %.4f %.4f ;" $indent {*}$rect]
      }
      incr cut
      continue
    }
    lappend output $line
  }
  if {$cut == 0} {
    fail "$lef_path: no obstruction on a pin layer to cut windows in"
  }

  set target [open $lef_path w]
  puts -nonewline $target [join $output \n]
  close $target
  puts "pin windows cut in $cut obstructions of $lef_path"
}
