# Landing straps in the channels, rail stacks and the macros' supply straps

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

# A via array of our own, as pdngen draws its generated vias
proc via_array {name bottom cut top size spacing enclosure rows columns} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL" && $via ne ""} { return $via }
  set tech [ord::get_db_tech]
  lassign $size cut_x cut_y
  lassign $spacing space_x space_y
  lassign $enclosure bottom_x bottom_y top_x top_y
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize [um $cut_x]
  $params setYCutSize [um $cut_y]
  $params setXCutSpacing [um $space_x]
  $params setYCutSpacing [um $space_y]
  $params setXBottomEnclosure [um $bottom_x]
  $params setYBottomEnclosure [um $bottom_y]
  $params setXTopEnclosure [um $top_x]
  $params setYTopEnclosure [um $top_y]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# Every row of cells needs a landing strap of each net within max_end of
# its ends and within max_gap between two straps (doc/floorplan.rst, power
# grid). The M7 straps that pdngen drew are read back, and for each row that
# misses, a strap goes into the row a third of the way across the stretch
# that misses, which evens the drop of the open end against the span to the
# next strap. Rows that end at the notch's west edge, where the sample
# pins' buffers and registers and the clock root draw current as densely as
# the macro bands, need each net within notch_end of that end: a strap goes
# to the row end, notch_apart from the other net's. Returns {net x} pairs
# in microns, core-relative, for pdngen.
proc channel_landing_straps {layer max_end max_gap keep_apart notch_end notch_apart} {
  set block [ord::get_db_block]
  set core_x [micron [[$block getCoreArea] xMin]]
  lassign [notch_rect] notch_x1 notch_y1
  set notch_x1 [micron $notch_x1]
  set notch_y1 [micron $notch_y1]
  set straps {}
  foreach name {VDD VSS} {
    set centres {}
    foreach box [strap_boxes [$block findNet $name] $layer] {
      lassign $box x1 y1 x2 y2
      lappend centres [micron [expr {($x1 + $x2) / 2}]]
    }
    dict set straps $name [lsort -real -unique $centres]
  }

  set added {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [micron [$box xMin]]
    set x1 [micron [$box xMax]]
    foreach name {VDD VSS} {
      set inside {}
      foreach x [dict get $straps $name] {
        if {$x >= $x0 && $x <= $x1} { lappend inside $x }
      }
      set wanted {}
      if {![llength $inside]} {
        lappend wanted [list [expr {($x0 + $x1) / 2}] $keep_apart]
      } else {
        if {[lindex $inside 0] - $x0 > $max_end} {
          lappend wanted [list [expr {$x0 + ([lindex $inside 0] - $x0) / 3}] $keep_apart]
        }
        if {$x1 > $notch_x1 - 2.0 && [micron [$box yMin]] >= $notch_y1} {
          if {$x1 - [lindex $inside end] > $notch_end} { lappend wanted [list $x1 $notch_apart] }
        } elseif {$x1 - [lindex $inside end] > $max_end} {
          lappend wanted [list [expr {$x1 - ($x1 - [lindex $inside end]) / 3}] $keep_apart]
        }
        foreach a [lrange $inside 0 end-1] b [lrange $inside 1 end] {
          if {$b - $a > $max_gap + 0.01} { lappend wanted [list [expr {($a + $b) / 2}] $keep_apart] }
        }
      }
      foreach entry $wanted {
        lassign $entry x apart
        # on the landing straps' own grid of M7 tracks, inside the row and
        # clear of the other net
        set x [expr {$core_x + round(($x - $core_x) / 0.064) * 0.064}]
        set x [expr {min($x, $x1 - 0.272)}]
        foreach other [dict get $straps [expr {$name eq "VDD" ? "VSS" : "VDD"}]] {
          if {abs($other - $x) < $apart} {
            set x [expr {$other + ($x < $other ? -$apart : $apart)}]
          }
        }
        dict lappend straps $name $x
        dict set straps $name [lsort -real [dict get $straps $name]]
        lappend added [list $name [expr {$x - $core_x}]]
        puts [format "Landing strap of %s added at %.3f um for the row at %.2f um (%.2f to %.2f um)" \
          $name $x [micron [$box yMin]] $x0 $x1]
      }
    }
  }
  return $added
}

# pdngen's stack from a rail to a landing strap has a single V5 cut, since
# the M5 pad of its V4 array is too short for V5's enclosure. That one cut
# (11.8 ohm) carried over half of the stack's resistance, so it gives way
# to a row of six cuts with pads of their own.
proc widen_rail_stacks {} {
  set block [ord::get_db_block]
  set wide [via_array rail_v5_1x6 M5 V5 M6 {0.024 0.032} {0.054 0.046} {0.011 0.011 0.011 0.011} 1 6]
  set widened 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      set narrow {}
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq "" || ![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getCutLayer] getName] ne "V5" || [$params getNumCutCols] != 1 || [$params getNumCutRows] != 1} continue
        lappend narrow $box
      }
      foreach box $narrow {
        lassign [$box getViaXY] x y
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $wide $x $y $shape
        incr widened
      }
    }
  }
  puts "Rail stacks with six V5 cuts in place of one: $widened"
}

# The macros' supply pins are M4 bars across the macro, one net's bar every
# 0.768 um, and the drop check takes each macro's current from the middle
# of every bar. Each net gets an M5 strap and an M7 strap on top of it,
# side by side near the macro's middle: a row of seven V4 cuts on every bar
# of the net, V5 and V6 arrays of 2 x 7 cuts between the straps every
# link_pitch, and the V7 arrays of the mesh where an M8 strap of the net
# crosses. The counts come from the macro's current (doc/floorplan.rst,
# power grid). The M6 pads of the links take up few of the M6 tracks that
# cross the macro, which the wires from its pin channel use.
proc macro_supply_straps {width offset clearance link_pitch} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bar_via [via_array macro_v4_1x7 M4 V4 M5 {0.024 0.024} {0.054 0.054} {0.011 0 0 0.011} 1 7]
  # both arrays of a link share one M6 pad, 0.522 x 0.132 um, since M6
  # takes rectangles only
  set lower_link [via_array macro_v5_2x7 M5 V5 M6 {0.024 0.032} {0.054 0.046} {0.011 0.011 0.015 0.011} 2 7]
  set upper_link [via_array macro_v6_2x7 M6 V6 M7 {0.032 0.032} {0.046 0.046} {0.011 0.011 0 0.011} 2 7]
  set mesh_via ""
  foreach via [$block getVias] {
    if {[string match "via7_8_[expr {round($width * 1000)}]_*" [$via getName]]} { set mesh_via $via; break }
  }
  if {$mesh_via eq ""} { error "no V7 array of the landing straps' width to reuse" }

  set half [expr {[um $width] / 2}]
  set step [um 0.064]
  set bar_vias 0
  set links 0
  set mesh_vias 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set outline [$inst getBBox]
    set centre [expr {([$outline xMin] + [$outline xMax]) / 2}]
    set y1 [$outline yMin]
    set y2 [$outline yMax]

    # M7 already over the macro: the landing straps that cross it
    set taken {}
    foreach name {VDD VSS} {
      foreach box [strap_boxes [$block findNet $name] M7] {
        lassign $box sx1 sy1 sx2 sy2
        if {$sy2 > $y1 && $sy1 < $y2} { lappend taken [list $sx1 $sx2] }
      }
    }

    foreach name {VDD VSS} side {-1 1} {
      set net [$block findNet $name]
      for {set k 0} {$k < 40} {incr k} {
        set x [expr {$centre + $side * ([um $offset] + $k * $step)}]
        set free 1
        foreach span $taken {
          lassign $span tx1 tx2
          if {$x + $half + [um $clearance] > $tx1 && $x - $half - [um $clearance] < $tx2} { set free 0; break }
        }
        if {$free} break
      }
      if {!$free || $x - $half < [$outline xMin] + [um 1.0] || $x + $half > [$outline xMax] - [um 1.0]} {
        error "[$inst getName]: no room for the $name supply strap near the middle"
      }
      lappend taken [list [expr {$x - $half}] [expr {$x + $half}]]

      # the M7 strap reaches over every M8 strap of the net that it meets
      set top_y1 $y1
      set top_y2 $y2
      set crossings {}
      foreach box [strap_boxes $net M8] {
        lassign $box mx1 my1 mx2 my2
        set middle [expr {($my1 + $my2) / 2}]
        if {$mx1 > $x - $half || $mx2 < $x + $half || $middle < $y1 || $middle > $y2} continue
        lappend crossings $middle
        set top_y1 [expr {min($top_y1, $my1)}]
        set top_y2 [expr {max($top_y2, $my2)}]
      }
      if {![llength $crossings]} { error "[$inst getName]: no M8 strap of $name crosses its supply strap" }

      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire [$tech findLayer M5] [expr {$x - $half}] $y1 [expr {$x + $half}] $y2 STRIPE
      odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x - $half}] $top_y1 [expr {$x + $half}] $top_y2 STRIPE
      foreach middle $crossings {
        odb::dbSBox_create $swire $mesh_via $x $middle STRIPE
        incr mesh_vias
      }

      # every bar of the net, from the master's pin shapes
      set mirrored [expr {[$inst getOrient] in {MY R180}}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $name} continue
        foreach mpin [$mterm getMPins] {
          foreach bar [$mpin getGeometry] {
            if {[[$bar getTechLayer] getName] ne "M4"} continue
            if {$mirrored} {
              set bx1 [expr {[$outline xMax] - [$bar xMax]}]
              set bx2 [expr {[$outline xMax] - [$bar xMin]}]
            } else {
              set bx1 [expr {[$outline xMin] + [$bar xMin]}]
              set bx2 [expr {[$outline xMin] + [$bar xMax]}]
            }
            if {$bx1 > $x - $half || $bx2 < $x + $half} continue
            set by [expr {$y1 + ([$bar yMin] + [$bar yMax]) / 2}]
            odb::dbSBox_create $swire $bar_via $x $by STRIPE
            incr bar_vias
          }
        }
      }

      # links between the M5 and the M7 strap
      set count [expr {int(($y2 - $y1 - [um 0.4]) / [um $link_pitch]) + 1}]
      set first [expr {($y1 + $y2 - ($count - 1) * [um $link_pitch]) / 2}]
      for {set link 0} {$link < $count} {incr link} {
        set ly [expr {$first + $link * [um $link_pitch]}]
        odb::dbSBox_create $swire $lower_link $x $ly STRIPE
        odb::dbSBox_create $swire $upper_link $x $ly STRIPE
        incr links
      }
    }
  }
  puts "Macro supply straps: $bar_vias bar via arrays, $links links, $mesh_vias mesh via arrays"
}

# Where the current gathers, landing straps stand twice as dense: in the
# rows along each macro row, where the macros' clock pads and the pin
# registers sit, and around the core_clk pin, where the root buffers sit.
# The new straps stand under the M9 straps that have no landing strap, so
# each net has one every 4 and 12 um there, and they run only over those
# rows, up to the next M8 strap of their net. Each takes the stack that
# pdngen drew from a rail of its net to a landing strap, copied by query.
proc band_landing_straps {width pitch offset depth halo root_reach} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set half [expr {[um $width] / 2}]
  set core [$block getCoreArea]

  # the stack under a landing strap of each net, at one of its rails
  set stacks {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps [strap_boxes $net M7]
    set rails [strap_boxes $net M2]
    set template {}
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sx2 - $sx1 != 2 * $half} continue
      set x [expr {($sx1 + $sx2) / 2}]
      foreach rail $rails {
        lassign $rail rx1 ry1 rx2 ry2
        if {$rx1 > $sx1 || $rx2 < $sx2 || $ry1 < $sy1 || $ry2 > $sy2} continue
        set y [expr {($ry1 + $ry2) / 2}]
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia]} {
              lassign [$box getViaXY] vx vy
              set via [$box getBlockVia]
              if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
              if {$vx != $x || $vy != $y || [[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} continue
              lappend template [list via $via]
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
              if {([$box xMin] + [$box xMax]) / 2 != $x || ([$box yMin] + [$box yMax]) / 2 != $y} continue
              lappend template [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
            }
          }
        }
        if {[llength $template] >= 5} break
        set template {}
      }
      if {[llength $template] >= 5} break
    }
    if {[llength $template] < 5} { error "no rail stack of $name found to copy" }
    dict set stacks $name $template
  }
  set mesh_via ""
  foreach via [$block getVias] {
    if {[string match "via7_8_[expr {round($width * 1000)}]_*" [$via getName]]} { set mesh_via $via; break }
  }
  if {$mesh_via eq ""} { error "no V7 array of the landing straps' width to reuse" }

  # the rows along each macro row, and around the clock pin
  set bands {}
  set macro_rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key "[$box yMin] [$box yMax]"
    if {[dict exists $macro_rows $key]} {
      lassign [dict get $macro_rows $key] x1 x2
      dict set macro_rows $key [list [expr {min($x1, [$box xMin])}] [expr {max($x2, [$box xMax])}]]
    } else {
      dict set macro_rows $key [list [$box xMin] [$box xMax]]
    }
  }
  dict for {key span} $macro_rows {
    lassign $key y1 y2
    lassign $span x1 x2
    lappend bands [list $x1 [expr {$y1 - [um $halo] - [um $depth]}] $x2 [expr {$y1 - [um $halo]}]]
    lappend bands [list $x1 [expr {$y2 + [um $halo]}] $x2 [expr {$y2 + [um $halo] + [um $depth]}]]
  }
  set clock [$block findBTerm core_clk]
  if {$clock eq "NULL"} { error "no core_clk port" }
  set pin [$clock getBBox]
  set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lappend bands [list [expr {$cx - [um $root_reach]}] [expr {$cy - [um $root_reach]}] \
    [expr {$cx + [um $root_reach]}] [expr {$cy + [um $root_reach]}]]

  set notch [notch_rect]
  set taken {}
  foreach name {VDD VSS} {
    foreach box [strap_boxes [$block findNet $name] M7] {
      lassign $box x1 y1 x2 y2
      lappend taken [list [expr {($x1 + $x2) / 2}] $y1 $y2]
    }
  }
  set added 0
  set stacked 0
  set done {}
  foreach band $bands {
    lassign $band bx1 by1 bx2 by2
    set by1 [expr {max($by1, [$core yMin])}]
    set by2 [expr {min($by2, [$core yMax])}]
    foreach name {VDD VSS} first [list [expr {$offset + $pitch / 4}] [expr {$offset + 3 * $pitch / 4}]] {
      set net [$block findNet $name]
      set rails [strap_boxes $net M2]
      set mesh [strap_boxes $net M8]
      set x0 [expr {[$core xMin] + [um $first]}]
      for {set x0 $x0} {$x0 <= [$core xMax] - $half} {incr x0 [um $pitch]} {
        if {$x0 < $bx1 || $x0 > $bx2 || [dict exists $done "$name $x0 $by1"]} continue
        dict set done "$name $x0 $by1" 1

        # off the notch and 1.9 um clear of other M7 straps, moving up to
        # 8 um from its place if it must
        set x ""
        set shifts {0}
        for {set step 1} {$step <= 64} {incr step} { lappend shifts -$step $step }
        foreach shift $shifts {
          set candidate [expr {$x0 + $shift * [um 0.128]}]
          if {$candidate - $half < [$core xMin] || $candidate + $half > [$core xMax]} continue
          lassign $notch nx1 ny1 nx2 ny2
          if {$candidate + $half > $nx1 && $candidate - $half < $nx2 && $by2 > $ny1 && $by1 < $ny2} continue
          set clear 1
          foreach other $taken {
            lassign $other ox oy1 oy2
            if {abs($ox - $candidate) < [um 1.9] && $oy2 > $by1 && $oy1 < $by2} { set clear 0; break }
          }
          if {$clear} { set x $candidate; break }
        }
        if {$x eq ""} continue

        # rails of the net that the strap crosses in the band
        set ys {}
        foreach rail $rails {
          lassign $rail rx1 ry1 rx2 ry2
          set y [expr {($ry1 + $ry2) / 2}]
          if {$y < $by1 || $y > $by2 || $rx1 > $x - $half || $rx2 < $x + $half} continue
          lappend ys $y
        }
        if {![llength $ys]} continue
        set sy1 [tcl::mathfunc::min {*}$ys]
        set sy2 [tcl::mathfunc::max {*}$ys]

        # up to the nearest M8 strap of the net
        set best ""
        foreach strap $mesh {
          lassign $strap mx1 my1 mx2 my2
          if {$mx1 > $x - $half || $mx2 < $x + $half} continue
          set middle [expr {($my1 + $my2) / 2}]
          set distance [expr {$middle < $sy1 ? $sy1 - $middle : ($middle > $sy2 ? $middle - $sy2 : 0)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $middle $my1 $my2] }
        }
        if {$best eq ""} continue
        lassign $best distance middle my1 my2
        set sy1 [expr {min($sy1 - [um 0.2], $my1)}]
        set sy2 [expr {max($sy2 + [um 0.2], $my2)}]

        # every rail of the net that the strap crosses gets its stack, also
        # beyond the band where the strap reaches out to the M8 strap
        set ys {}
        foreach rail $rails {
          lassign $rail rx1 ry1 rx2 ry2
          set y [expr {($ry1 + $ry2) / 2}]
          if {$y < $sy1 || $y > $sy2 || $rx1 > $x - $half || $rx2 < $x + $half} continue
          lappend ys $y
        }
        lassign $notch nx1 ny1 nx2 ny2
        if {$x + $half > $nx1 && $x - $half < $nx2 && $sy2 > $ny1 && $sy1 < $ny2} continue
        lappend taken [list $x $sy1 $sy2]

        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x - $half}] $sy1 [expr {$x + $half}] $sy2 STRIPE
        odb::dbSBox_create $swire $mesh_via $x $middle STRIPE
        foreach y $ys {
          foreach part [dict get $stacks $name] {
            if {[lindex $part 0] eq "via"} {
              odb::dbSBox_create $swire [lindex $part 1] $x $y STRIPE
            } else {
              lassign $part kind layer fx1 fy1 fx2 fy2
              odb::dbSBox_create $swire $layer [expr {$x + $fx1}] [expr {$y + $fy1}] [expr {$x + $fx2}] [expr {$y + $fy2}] DRCFILL
            }
          }
          incr stacked
        }
        incr added
      }
    }
  }
  puts "Band landing straps: $added, with $stacked rail stacks"
}
