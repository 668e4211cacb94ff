# Outline and terminal procedures

# Merge the terminals of each supply net into one named after the net, with one pin for each tap.
# The top's grid gives every tap a terminal of its own (VDD_tap0 and so on), which the abstract,
# the timing model and the netlist would each turn into a port of its own. Only the loaded
# design changes, and the layout on disk keeps its terminals.
proc merge_supply_terminals {block} {
  set merged 0
  foreach net [$block getNets] {
    set terms [$net getBTerms]
    if {[$net getSigType] ni {POWER GROUND} || [llength $terms] < 2} {
      continue
    }
    set boxes {}
    foreach term $terms {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach term $terms {
      odb::dbBTerm_destroy $term
    }
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
    }
    puts "Supply: [$net getName] on [llength $boxes] taps"
    incr merged
  }
  return $merged
}

# Rectangles that cover a rectilinear polygon, one for each band between its corners' heights
proc polygon_rectangles {points} {
  set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set rectangles {}
  foreach y0 [lrange $heights 0 end-1] y1 [lrange $heights 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $a ax ay
      lassign $b bx by
      if {$ax == $bx && (($ay < $middle && $by > $middle) || ($by < $middle && $ay > $middle))} {
        lappend crossings $ax
      }
    }
    foreach {x0 x1} [lsort -integer $crossings] {
      lappend rectangles [list $x0 $y0 $x1 $y1]
    }
  }
  return $rectangles
}

# Pieces of a rectangle that lie outside another
proc subtract {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
  set low [expr {max($y0, $cy0)}]
  set high [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
  return $pieces
}

# Edge of the outline that a pin box lies next to, as {distance side position facing}: side is
# horizontal or vertical, position the edge's y or x, and facing the side on which the outline's
# outside lies
proc nearest_edge {points box} {
  lassign $box x0 y0 x1 y1
  set best {}
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    if {$ay == $by && $x0 >= min($ax, $bx) && $x1 <= max($ax, $bx)} {
      set facing [expr {$y0 >= $ay ? "south" : "north"}]
      set edge [list [expr {min(abs($y0 - $ay), abs($y1 - $ay))}] horizontal $ay $facing]
    } elseif {$ax == $bx && $y0 >= min($ay, $by) && $y1 <= max($ay, $by)} {
      set facing [expr {$x0 >= $ax ? "west" : "east"}]
      set edge [list [expr {min(abs($x0 - $ax), abs($x1 - $ax))}] vertical $ax $facing]
    } else {
      continue
    }
    if {$best eq {} || [lindex $edge 0] < [lindex $best 0]} {
      set best $edge
    }
  }
  return $best
}
