# The notch of the L, as the floorplan recorded it

proc notch_rect {} {
  set block [ord::get_db_block]
  return [[odb::dbStringProperty_find $block notch] getValue]
}

proc overlaps_notch {box notch} {
  lassign $notch x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# Supply wires are cut back to the notch's edges, and vias inside it go
proc clear_notch_supply {} {
  set block [ord::get_db_block]
  set notch [notch_rect]
  set cut 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps_notch $box $notch]} continue
        incr cut
        if {[$box isVia]} {
          odb::dbSBox_destroy $box
          continue
        }
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
        odb::dbSBox_destroy $box
        # A strap is cut across its length, so that it keeps its full width
        if {$x2 - $x1 > $y2 - $y1} {
          if {$x1 < [lindex $notch 0]} {
            odb::dbSBox_create $swire $layer $x1 $y1 [lindex $notch 0] $y2 $shape
          }
        } elseif {$y1 < [lindex $notch 1]} {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 [lindex $notch 1] $shape
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {![overlaps_notch $box $notch]} continue
          incr cut
          set layer [$box getTechLayer]
          set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
          odb::dbBox_destroy $box
          if {$y1 < [lindex $notch 1]} {
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 [lindex $notch 1]
          } elseif {$x1 < [lindex $notch 0]} {
            odb::dbBox_create $bpin $layer $x1 $y1 [lindex $notch 0] $y2
          }
        }
      }
    }
  }
  puts "Supply shapes cut back from the notch: $cut"
  return $cut
}
