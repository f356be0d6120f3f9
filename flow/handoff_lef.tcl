# Abstract of the routed block, written from the database

proc lef_number {dbu} {
  set text [format %.3f [micron $dbu]]
  if {[string first . $text] >= 0} { set text [string trimright [string trimright $text 0] .] }
  return $text
}

proc lef_rect {rect} {
  join [lmap value $rect { lef_number $value }]
}

# Pieces of rect left after cutting out hole
proc rect_minus {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} { return [list $rect] }
  set pieces {}
  if {$hx1 > $x1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
  set left [expr {max($x1, $hx1)}]
  set right [expr {min($x2, $hx2)}]
  if {$hy1 > $y1} { lappend pieces [list $left $y1 $right $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $left $hy2 $right $y2] }
  return $pieces
}

proc rects_minus {rects holes} {
  foreach hole $holes {
    set next {}
    foreach rect $rects { lappend next {*}[rect_minus $rect $hole] }
    set rects $next
  }
  return $rects
}

# The die less the notch, as rectangles
proc outline_rects {die notch} {
  lassign $die x1 y1 x2 y2
  lassign $notch nx1 ny1 nx2 ny2
  set rects {}
  if {$ny1 > $y1} { lappend rects [list $x1 $y1 $x2 $ny1] }
  if {$ny2 < $y2} { lappend rects [list $x1 $ny2 $x2 $y2] }
  if {$nx1 > $x1} { lappend rects [list $x1 $ny1 $nx1 $ny2] }
  if {$nx2 < $x2} { lappend rects [list $nx2 $ny1 $x2 $ny2] }
  return $rects
}

# Edges of the L as {x1 y1 x2 y2} segments: the die's sides less the notch,
# and the notch's inner sides
proc outline_edges {die notch} {
  lassign $die x1 y1 x2 y2
  lassign $notch nx1 ny1 nx2 ny2
  set edges {}
  lappend edges [list $x1 $y1 $x1 $y2] [list $x1 $y1 $x2 $y1]
  if {$nx2 >= $x2} { lappend edges [list $x2 $y1 $x2 $ny1] } else { lappend edges [list $x2 $y1 $x2 $y2] }
  if {$ny2 >= $y2} { lappend edges [list $x1 $y2 $nx1 $y2] } else { lappend edges [list $x1 $y2 $x2 $y2] }
  lappend edges [list $nx1 $ny1 $nx1 $ny2] [list $nx1 $ny1 $nx2 $ny1]
  return $edges
}

# A pin's way out: the pin widened by the layer's spacing on every side and
# stretched to the nearest edge of the L that it faces
proc pin_access {rect edges spacing} {
  lassign $rect x1 y1 x2 y2
  set best ""
  foreach edge $edges {
    lassign $edge ex1 ey1 ex2 ey2
    if {$ex1 == $ex2} {
      if {$y2 <= $ey1 || $y1 >= $ey2} continue
      set distance [expr {min(abs($x1 - $ex1), abs($x2 - $ex1))}]
      set reach [list [expr {min($x1, $ex1)}] $y1 [expr {max($x2, $ex1)}] $y2]
    } else {
      if {$x2 <= $ex1 || $x1 >= $ex2} continue
      set distance [expr {min(abs($y1 - $ey1), abs($y2 - $ey1))}]
      set reach [list $x1 [expr {min($y1, $ey1)}] $x2 [expr {max($y2, $ey1)}]]
    }
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $reach] }
  }
  if {$best eq ""} { error "pin shape {$rect} faces no edge of the outline" }
  lassign [lindex $best 1] x1 y1 x2 y2
  list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]
}

proc write_block_lef {path} {
  global design
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  # The floorplan's routing obstructions over the notch only keep the
  # block's own router out of it. The notch belongs to the acquisition
  # memory controller, so the abstract leaves it free, which the stock
  # writer does not.
  set notch [notch_rect]
  set outline [outline_rects $die $notch]
  set edges [outline_edges $die $notch]

  # Routing layers from the first up to the highest one with a shape
  set top_level 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}] }
    }
  }
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { lappend layers $layer }
  }

  # Pins as placed, and the openings that they need in the obstructions
  set pins {}
  set openings {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend shapes [list [$layer getName] $rect]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lassign $rect x1 y1 x2 y2
          set spacing [$layer getSpacing]
          set opening [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
        } else {
          set opening [pin_access $rect $edges [$layer getSpacing]]
        }
        dict lappend openings [$layer getName] $opening
      }
    }
    if {![llength $shapes]} { error "port [$bterm getName] has no placed shape" }
    lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
  }

  set out [open $path w]
  puts $out "# $design abstract, generated by flow/handoff_lef.tcl from the routed database"
  puts $out "VERSION 5.8 ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out ""
  puts $out "MACRO $design"
  puts $out "  CLASS BLOCK ;"
  puts $out "  FOREIGN $design 0 0 ;"
  puts $out "  ORIGIN [lef_number [expr {-[lindex $die 0]}]] [lef_number [expr {-[lindex $die 1]}]] ;"
  puts $out "  SIZE [lef_number [expr {[lindex $die 2] - [lindex $die 0]}]] BY [lef_number [expr {[lindex $die 3] - [lindex $die 1]}]] ;"
  puts $out "  SYMMETRY X Y ;"

  foreach pin $pins {
    lassign $pin name direction use shapes
    puts $out "  PIN $name"
    puts $out "    DIRECTION $direction ;"
    puts $out "    USE $use ;"
    puts $out "    PORT"
    set last ""
    foreach shape [lsort -index 0 $shapes] {
      lassign $shape layer rect
      if {$layer ne $last} { puts $out "      LAYER $layer ;" }
      set last $layer
      puts $out "        RECT [lef_rect $rect] ;"
    }
    puts $out "    END"
    puts $out "  END $name"
  }

  # Routing layers closed over the L but for the openings, then the L
  puts $out "  OBS"
  foreach layer $layers {
    set name [$layer getName]
    set holes [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]
    puts $out "    LAYER $name ;"
    foreach rect [rects_minus $outline $holes] { puts $out "      RECT [lef_rect $rect] ;" }
  }
  puts $out "    LAYER OVERLAP ;"
  foreach rect $outline { puts $out "      RECT [lef_rect $rect] ;" }
  puts $out "  END"
  puts $out "END $design"
  puts $out ""
  puts $out "END LIBRARY"
  close $out
  puts [format "abstract: %d pins, obstructions on %s, L of %d rectangles" [llength $pins] \
    [join [lmap layer $layers { $layer getName }] " "] [llength $outline]]
}
