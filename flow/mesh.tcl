# M8 straps with windows for the other net's stacks, their cuts to M9, and
# stacks for macro pins that pdngen left without one

proc m9_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc via_name {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL" && $via ne ""} { return [$via getName] }
  set via [$box getTechVia]
  if {$via ne "NULL" && $via ne ""} { return [$via getName] }
  return ""
}

# Cuts of a net that reach M8, from stacks between M9 and lower layers
proc m8_cuts {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![regexp -nocase {^via[78]} [via_name $box]]} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc add_m8_straps {width pitch offset} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set via [$tech findVia VIA89]
  set core [$block getCoreArea]
  lassign [notch_rect] notch_x notch_y
  set margin [um 0.3]
  set cut_pitch [um 0.114]
  set half_cut [um 0.06]
  set nets [list [$block findNet VDD] [$block findNet VSS]]
  set straps [list [m9_boxes [lindex $nets 0]] [m9_boxes [lindex $nets 1]]]
  set stacks [list [m8_cuts [lindex $nets 0]] [m8_cuts [lindex $nets 1]]]
  set cuts 0
  set segments 0

  foreach index {0 1} {
    set net [lindex $nets $index]
    set own [lindex $straps $index]
    set other [lindex $stacks [expr {1 - $index}]]
    set swire [odb::dbSWire_create $net ROUTED]
    set y [expr {[$core yMin] + [um $offset] + $index * [um [expr {$pitch / 2}]]}]
    while {$y + [um $width] <= [$core yMax]} {
      set y1 $y
      set y2 [expr {$y + [um $width]}]
      set x_end [$core xMax]
      if {$y2 > $notch_y} { set x_end [expr {$notch_x - $margin}] }

      # a window wherever the other net's stacks pass through M8
      set windows {}
      foreach box $other {
        lassign $box bx1 by1 bx2 by2
        if {$by2 <= $y1 - $margin || $by1 >= $y2 + $margin} continue
        lappend windows [list [expr {$bx1 - $margin}] [expr {$bx2 + $margin}]]
      }
      set windows [lsort -integer -index 0 $windows]
      lappend windows [list $x_end $x_end]

      set x [$core xMin]
      foreach window $windows {
        lassign $window wx1 wx2
        set x2 [expr {min($wx1, $x_end)}]

        # a segment is drawn only where an M9 strap of its net crosses it
        set crossings {}
        foreach box $own {
          lassign $box bx1 by1 bx2 by2
          if {$by2 <= $y1 || $by1 >= $y2 || $bx2 <= $x || $bx1 >= $x2} continue
          lappend crossings [list [expr {max($bx1, $x)}] [expr {max($by1, $y1)}] [expr {min($bx2, $x2)}] [expr {min($by2, $y2)}]]
        }
        if {$x2 - $x > [um 1.0] && [llength $crossings]} {
          odb::dbSBox_create $swire $m8 $x $y1 $x2 $y2 STRIPE
          incr segments
          foreach crossing $crossings {
            lassign $crossing cx1 cy1 cx2 cy2
            for {set cx [expr {$cx1 + $half_cut}]} {$cx <= $cx2 - $half_cut} {incr cx $cut_pitch} {
              for {set cy [expr {$cy1 + $half_cut}]} {$cy <= $cy2 - $half_cut} {incr cy $cut_pitch} {
                odb::dbSBox_create $swire $via $cx $cy STRIPE
                incr cuts
              }
            }
          }
        }
        set x [expr {max($x, $wx2)}]
        if {$x >= $x_end} break
      }
      set y [expr {$y + [um $pitch]}]
    }
  }
  puts "M8 straps: $segments segments, $cuts cuts to M9"
}

# Where pdngen put no stack between a macro's supply pin and an M9 strap of
# its net that crosses the pin, single-cut stacks go in; the M8 straps,
# drawn after, leave windows for them as for any other stack
proc add_missing_macro_stacks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set vias [lmap name {VIA45 VIA56 VIA67 VIA78 VIA89} { $tech findVia $name }]
  set step [um 0.2]
  set added 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set stacked {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [regexp -nocase {^via4} [via_name $box]]} {
          lappend stacked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set straps [m9_boxes $net]

    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set bbox [$inst getBBox]
      set mirrored [expr {[$inst getOrient] in {MY R180}}]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $name} continue
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M4"} continue
            if {$mirrored} {
              set px1 [expr {[$bbox xMax] - [$geometry xMax]}]
              set px2 [expr {[$bbox xMax] - [$geometry xMin]}]
            } else {
              set px1 [expr {[$bbox xMin] + [$geometry xMin]}]
              set px2 [expr {[$bbox xMin] + [$geometry xMax]}]
            }
            set py1 [expr {[$bbox yMin] + [$geometry yMin]}]
            set py2 [expr {[$bbox yMin] + [$geometry yMax]}]
            foreach strap $straps {
              lassign $strap sx1 sy1 sx2 sy2
              if {$sx2 <= $px1 || $sx1 >= $px2 || $sy2 <= $py1 || $sy1 >= $py2} continue
              set cx1 [expr {max($sx1, $px1) + [um 0.1]}]
              set cx2 [expr {min($sx2, $px2) - [um 0.1]}]
              if {$cx2 < $cx1} continue

              # pdngen's own stack at this crossing counts
              set covered 0
              foreach cut $stacked {
                lassign $cut qx1 qy1 qx2 qy2
                if {$qx2 > $cx1 && $qx1 < $cx2 && $qy2 > $py1 && $qy1 < $py2} { set covered 1; break }
              }
              if {$covered} continue
              set cy [expr {($py1 + $py2) / 2}]
              for {set cx $cx1} {$cx <= $cx2} {incr cx $step} {
                foreach via $vias { odb::dbSBox_create $swire $via $cx $cy STRIPE }
                incr added
              }
            }
          }
        }
      }
    }
  }
  puts "Stacks added where pdngen put none: $added"
}
