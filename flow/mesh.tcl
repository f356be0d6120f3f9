# M8 straps that give way to the other net's stacks, their cuts to M9, and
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
  set clearance [um 0.1]
  set min_width [um 0.1]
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

      # Where the other net's stacks pass through M8 the strap keeps going as
      # bars between their pads, so M8 still carries current along x
      set pads {}
      foreach box $other {
        lassign $box bx1 by1 bx2 by2
        if {$by2 <= $y1 - $margin || $by1 >= $y2 + $margin || $bx1 >= $x_end} continue
        lappend pads $box
      }
      set pieces [list [list [$core xMin] $y1 $x_end $y2]]
      foreach pad $pads {
        lassign $pad px1 py1 px2 py2
        set next {}
        foreach piece $pieces {
          lassign $piece qx1 qy1 qx2 qy2
          set cx1 [expr {$px1 - $clearance}]
          set cx2 [expr {$px2 + $clearance}]
          set cy1 [expr {$py1 - $clearance}]
          set cy2 [expr {$py2 + $clearance}]
          if {$cx2 <= $qx1 || $cx1 >= $qx2 || $cy2 <= $qy1 || $cy1 >= $qy2} {
            lappend next $piece
            continue
          }
          # cut the piece into what lies left, right, below and above the pad
          if {$cx1 > $qx1} { lappend next [list $qx1 $qy1 $cx1 $qy2] }
          if {$cx2 < $qx2} { lappend next [list $cx2 $qy1 $qx2 $qy2] }
          set mx1 [expr {max($qx1, $cx1)}]
          set mx2 [expr {min($qx2, $cx2)}]
          if {$cy1 > $qy1} { lappend next [list $mx1 $qy1 $mx2 $cy1] }
          if {$cy2 < $qy2} { lappend next [list $mx1 $cy2 $mx2 $qy2] }
        }
        set pieces $next
      }

      foreach piece $pieces {
        lassign $piece qx1 qy1 qx2 qy2
        if {$qx2 - $qx1 < $min_width || $qy2 - $qy1 < $min_width} continue
        odb::dbSBox_create $swire $m8 $qx1 $qy1 $qx2 $qy2 STRIPE
        incr segments

        # cuts where this net's M9 straps cross the piece
        foreach box $own {
          lassign $box bx1 by1 bx2 by2
          if {$by2 <= $qy1 || $by1 >= $qy2 || $bx2 <= $qx1 || $bx1 >= $qx2} continue
          set cx1 [expr {max($bx1, $qx1) + $half_cut}]
          set cx2 [expr {min($bx2, $qx2) - $half_cut}]
          set cy1 [expr {max($by1, $qy1) + $half_cut}]
          set cy2 [expr {min($by2, $qy2) - $half_cut}]
          for {set cx $cx1} {$cx <= $cx2} {incr cx $cut_pitch} {
            for {set cy $cy1} {$cy <= $cy2} {incr cy $cut_pitch} {
              odb::dbSBox_create $swire $via $cx $cy STRIPE
              incr cuts
            }
          }
        }
      }
      set y [expr {$y + [um $pitch]}]
    }
  }
  puts "M8 straps: $segments pieces, $cuts cuts to M9"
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
