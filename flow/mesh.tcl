# Stacks for macro pins that pdngen left without one

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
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

# Where an M7 strap only partly covers a macro pin, pdngen's stack gets an
# M4 pad as tall as the pin (96 nm, an even multiple of the minimum width)
# but narrower than 481 nm, which the kit forbids (M4.W.3), and its M5 and M6
# fill wires break the same rule. Those stacks go with their fill, and
# single-cut stacks take their place below.
proc drop_narrow_stacks {} {
  set block [ord::get_db_block]
  set narrow [um 0.481]
  set pin_height [um 0.09]
  set dropped 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      set stack_vias {}
      set regions {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getWireShapeType] eq "DRCFILL"} { lappend stack_vias $box }
          continue
        }
        set via [via_name $box]
        if {![regexp -nocase {^via(45|5_6|6_7)} $via]} continue
        lappend stack_vias $box
        if {[regexp -nocase {^via45} $via] && [$box getDY] >= $pin_height && [$box getDX] < $narrow} {
          lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {![llength $regions]} continue
      foreach box $stack_vias {
        foreach region $regions {
          lassign $region x1 y1 x2 y2
          if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            odb::dbSBox_destroy $box
            incr dropped
            break
          }
        }
      }
    }
  }
  puts "Vias and fill of narrow macro stacks dropped: $dropped"
}

# Where pdngen put no stack between a macro's supply pin and an M7 strap of
# its net that crosses the pin, single-cut stacks go in
proc add_missing_macro_stacks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set vias [lmap name {VIA45 VIA56 VIA67} { $tech findVia $name }]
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
    set straps [strap_boxes $net M7]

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
