# M8 straps with windows for the other net, and their cuts to M9

proc macro_areas {halo} {
  set areas {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $areas
}

proc inside_any {box areas} {
  lassign $box x1 y1 x2 y2
  foreach area $areas {
    lassign $area ax1 ay1 ax2 ay2
    if {$x1 >= $ax1 && $x2 <= $ax2 && $y1 >= $ay1 && $y2 <= $ay2} { return 1 }
  }
  return 0
}

# Where a strap runs on over the other net's stacks, those stacks go from
# the rails or pins up; the rails and pins keep their other stacks
proc clear_m8_cuts {net x1 y1 x2 y2} {
  set removed 0
  foreach swire [$net getSWires] {
    set centres {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} continue
      if {![regexp -nocase {^via[2-8]} [$via getName]]} continue
      dict set centres [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] 1
    }
    # whole stacks go, with their landing pads
    foreach box [$swire getWires] {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]
      if {![dict exists $centres $centre]} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq "" || ![regexp -nocase {^via[2-8]} [$via getName]]} continue
        incr removed
      } elseif {[$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      odb::dbSBox_destroy $box
    }
  }
  return $removed
}

# Cuts of a net that reach M8, from stacks between M9 and lower layers
proc m8_cuts {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq "" || ![regexp -nocase {^via[78]} [$via getName]]} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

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

proc add_m8_straps {width pitch offset} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set via [$tech findVia VIA89]
  set core [$block getCoreArea]
  set notch [notch_rect]
  set margin [um 0.3]
  set cut_pitch [um 0.114]
  set half_cut [um 0.06]
  set nets [list [$block findNet VDD] [$block findNet VSS]]
  set boxes [list [m9_boxes [lindex $nets 0]] [m9_boxes [lindex $nets 1]]]
  set stacks [list [m8_cuts [lindex $nets 0]] [m8_cuts [lindex $nets 1]]]
  set macros [macro_areas [um 2.5]]
  set cuts 0
  set segments 0
  set cleared 0

  foreach index {0 1} {
    set net [lindex $nets $index]
    set own [lindex $boxes $index]
    set other [lindex $boxes [expr {1 - $index}]]
    set swire [odb::dbSWire_create $net ROUTED]
    set y [expr {[$core yMin] + [um $offset] + $index * [um [expr {$pitch / 2}]]}]
    while {$y + [um $width] <= [$core yMax]} {
      set y1 $y
      set y2 [expr {$y + [um $width]}]
      set x_end [$core xMax]
      if {$y2 > [lindex $notch 1]} { set x_end [expr {[lindex $notch 0] - $margin}] }

      # The core strap nearest to each side of a macro gets no window when it
      # is of the other net: the strap runs on over it, so the macro's straps
      # reach one of their own net, and the other net's cuts there go.
      set skip {}
      foreach area $macros {
        lassign $area ax1 ay1 ax2 ay2
        if {$ay2 <= $y1 || $ay1 >= $y2} continue
        set left ""; set right ""
        foreach side {0 1} {
          foreach box [lindex $boxes $side] {
            lassign $box bx1 by1 bx2 by2
            if {$by2 <= $y1 || $by1 >= $y2 || [inside_any $box $macros]} continue
            if {$bx2 <= $ax1 && ($left eq "" || $bx2 > [lindex $left 1 2])} { set left [list $side $box] }
            if {$bx1 >= $ax2 && ($right eq "" || $bx1 < [lindex $right 1 0])} { set right [list $side $box] }
          }
        }
        foreach nearest [list $left $right] {
          if {$nearest ne "" && [lindex $nearest 0] != $index} { dict set skip [lindex $nearest 1] 1 }
        }
      }

      # windows only where the other net's stacks pass through M8 over rows;
      # over macros its stacks give way instead
      set windows {}
      foreach box [lindex $stacks [expr {1 - $index}]] {
        lassign $box bx1 by1 bx2 by2
        if {$by2 <= $y1 - $margin || $by1 >= $y2 + $margin} continue
        if {[inside_any $box $macros]} continue
        set skipped 0
        foreach strap [dict keys $skip] {
          lassign $strap sx1 sy1 sx2 sy2
          if {$bx2 > $sx1 && $bx1 < $sx2} { set skipped 1; break }
        }
        if {$skipped} continue
        lappend windows [list [expr {$bx1 - $margin}] [expr {$bx2 + $margin}]]
      }
      set windows [lsort -integer -index 0 $windows]
      set x [$core xMin]
      lappend windows [list $x_end $x_end]
      foreach window $windows {
        lassign $window wx1 wx2
        set x2 [expr {min($wx1, $x_end)}]
        # a segment is drawn only where an M9 shape of its net crosses it
        set crossings {}
        foreach box $own {
          lassign $box bx1 by1 bx2 by2
          if {$by2 <= $y1 || $by1 >= $y2 || $bx2 <= $x || $bx1 >= $x2} continue
          lappend crossings [list [expr {max($bx1, $x)}] [expr {max($by1, $y1)}] [expr {min($bx2, $x2)}] [expr {min($by2, $y2)}]]
        }
        if {$x2 - $x > [um 1.0] && [llength $crossings]} {
          odb::dbSBox_create $swire $m8 $x $y1 $x2 $y2 STRIPE
          incr segments
          incr cleared [clear_m8_cuts [lindex $nets [expr {1 - $index}]] \
            [expr {$x - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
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
  puts "M8 straps: $segments segments, $cuts cuts to M9, $cleared cuts of the other net cleared"
}

# A macro whose pins of one net got no stack from pdngen gets single-cut
# stacks from the M9 straps of that net over it down to its M4 supply pins
proc add_missing_macro_stacks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set vias [lmap name {VIA45 VIA56 VIA67 VIA78 VIA89} { $tech findVia $name }]
  set step [um 0.2]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set found 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box xMin] < [$bbox xMin] || [$box xMax] > [$bbox xMax]
              || [$box yMin] < [$bbox yMin] || [$box yMax] > [$bbox yMax]} continue
          set via [$box getBlockVia]
          set via_name [expr {$via ne "NULL" && $via ne "" ? [$via getName] : [[$box getTechVia] getName]}]
          if {[regexp -nocase {^via4} $via_name]} { set found 1; break }
        }
        if {$found} break
      }
      if {$found} continue

      # pin stripes of this net in the layout's coordinates
      set stripes {}
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $name} continue
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M4"} continue
            if {$mirrored} {
              set x1 [expr {[$bbox xMax] - [$geometry xMax]}]
              set x2 [expr {[$bbox xMax] - [$geometry xMin]}]
            } else {
              set x1 [expr {[$bbox xMin] + [$geometry xMin]}]
              set x2 [expr {[$bbox xMin] + [$geometry xMax]}]
            }
            lappend stripes [list $x1 [expr {[$bbox yMin] + [$geometry yMin]}] $x2 [expr {[$bbox yMin] + [$geometry yMax]}]]
          }
        }
      }
      set swire [odb::dbSWire_create $net ROUTED]
      foreach strap [m9_boxes $net] {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx2 <= [$bbox xMin] || $sx1 >= [$bbox xMax]} continue
        foreach stripe $stripes {
          lassign $stripe px1 py1 px2 py2
          if {$sy2 <= $py1 || $sy1 >= $py2} continue
          set cx1 [expr {max($sx1, $px1) + [um 0.1]}]
          set cx2 [expr {min($sx2, $px2) - [um 0.1]}]
          set cy [expr {($py1 + $py2) / 2}]
          for {set cx $cx1} {$cx <= $cx2} {incr cx $step} {
            foreach via $vias { odb::dbSBox_create $swire $via $cx $cy STRIPE }
            incr added
          }
        }
      }
    }
  }
  puts "Stacks added where macros had none: $added"
}
