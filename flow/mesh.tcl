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

# The register files' supply pins are M4 bars across the macro, a VSS bar
# every 0.768 um and a VDD bar between each two. pdngen's stacks from the M7
# straps down to every bar left an M6 pad on a third of the M6 tracks at
# each strap, and M6 is the only layer that runs east to west over a
# register file, which the wires from its pin channel take. Their M5 pads,
# wider than the strap, also came within 57 nm of the pin-access vias on
# the M5 track outside the pin edge, where a strap runs 0.36 um inside it.
# So each register file's stacks are drawn anew: single-cut stacks, two
# for each crossing of a strap over every other bar of its net, kept
# 0.25 um clear of the pin edge. The single cut on V5 of pdngen's stacks
# stays the narrowest point, so the drop through a bar's stacks hardly
# changes.
proc restack_register_files {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set vias [lmap name {VIA45 VIA56 VIA67} { $tech findVia $name }]
  set bar_pitch [um 0.768]
  set bar_height [um 0.096]
  set bar_inset [um 0.048]
  set clearance [um 0.25]
  set margin [um 0.1]
  set step [um 0.2]
  set dropped 0
  set added 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend macros $inst }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    # pdngen's stacks and their fill over the register files go
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {[[$via getBottomLayer] getName] ni {M4 M5 M6}} continue
          lassign [$box getViaXY] x y
        } else {
          if {[[$box getTechLayer] getName] ni {M5 M6}} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach inst $macros {
          set outline [$inst getBBox]
          if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
    # single-cut stacks on every other bar of the net
    set first [expr {$name eq "VSS" ? 0 : $bar_pitch / 2}]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach inst $macros {
      set outline [$inst getBBox]
      set bx1 [expr {[$outline xMin] + $bar_inset}]
      set bx2 [expr {[$outline xMax] - $bar_inset}]
      if {[$inst getOrient] eq "MY"} {
        set bx2 [expr {min($bx2, [$outline xMax] - $clearance)}]
      } else {
        set bx1 [expr {max($bx1, [$outline xMin] + $clearance)}]
      }
      set crossings 0
      foreach strap [strap_boxes $net M7] {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy1 > [$outline yMin] || $sy2 < [$outline yMax]} continue
        set cx1 [expr {max($sx1, $bx1) + $margin}]
        set cx2 [expr {min($sx2, $bx2) - $margin}]
        if {$cx2 < $cx1} continue
        incr crossings
        for {set bar 0} {[$outline yMin] + $first + $bar * $bar_pitch + $bar_height <= [$outline yMax]} {incr bar 2} {
          set cy [expr {[$outline yMin] + $first + $bar * $bar_pitch + $bar_height / 2}]
          set placed 0
          for {set cx $cx1} {$cx <= $cx2 && $placed < 2} {incr cx $step} {
            foreach via $vias { odb::dbSBox_create $swire $via $cx $cy STRIPE }
            incr placed
            incr added
          }
        }
      }
      if {$crossings == 0} { error "[$inst getName]: no M7 strap of $name crosses it clear of the pin edge" }
    }
  }
  puts "Register-file stacks: $dropped vias and fill of pdngen's dropped, $added single-cut stacks added"
}
