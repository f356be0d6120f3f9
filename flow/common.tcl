# Libraries, stage loading and saving, shared by the stage scripts

source flow/settings.tcl
set build_dir $::env(FLOW_BUILD)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

proc read_layouts {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeregfile_128x64.lef
}

proc read_libraries {} {
  global lib_dir
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The clock tree will run on M5 and above, not at the platform's average
  set_wire_rc -clock -layer M5
}

proc load_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
  read_sdc constraints/func.sdc
  set_wire_values
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  write_def $build_dir/$name.def
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOK_$name)] && $::env(FLOW_HOOK_$name) ne ""} {
    source $::env(FLOW_HOOK_$name)
  }
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The macros' signal pins are M4 squares of one track width on their pin
# edge (west, or east when mirrored), reached along an M4 track or by a via
# from M5. Each macro moves by under half a pitch in y until its pins sit
# on the M4 tracks, and in x until an M5 track runs 4 nm outside its pin
# edge. A via to M5 then lands just outside the macro: on a track inside
# the edge, its M4 pad reached the end of the supply bar 48 nm in from the
# edge and broke M4 spacing (seen at one register file's pins in runs
# final1 to final3). A macro moves in x toward its pin channel, so macros
# that stand back to back never overlap. The supply wires on M4 to M6 over
# each macro move along, with the vias from M4 up to M7, so each stack keeps
# its pad on the supply pin; the M7 pads take up the offset, and the straps
# above stay.
proc macros_on_tracks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin count step
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_step
  set outside [um 0.004]
  set lower {M4 M5 M6}
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set offsets {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M4"} continue
          dict set offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $step}] 1
        }
      }
    }
    if {[dict size $offsets] != 1} { error "[$master getName]: M4 pins on [dict size $offsets] track offsets" }
    if {[$inst getOrient] ni {R0 MY}} { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
    lassign [$inst getLocation] x y
    set off [expr {($y + [lindex [dict keys $offsets] 0] - $origin) % $step}]
    set dy [expr {$off <= $step / 2 ? -$off : $step - $off}]
    if {[$inst getOrient] eq "R0"} {
      # west pin edge: a track 4 nm west of it, the macro moving west
      set dx [expr {-(($x - $x_origin - $outside) % $x_step)}]
    } else {
      # east pin edge: a track 4 nm east of it, the macro moving east
      set edge [expr {$x + [$master getWidth]}]
      set dx [expr {($x_origin - $outside - $edge) % $x_step}]
    }
    if {$dx == 0 && $dy == 0} continue

    set outline [$inst getBBox]
    set shapes 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![inside $box $outline]} continue
          set shape [$box getWireShapeType]
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ni $lower} continue
            lassign [$box getViaXY] vx vy
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $via [expr {$vx + $dx}] [expr {$vy + $dy}] $shape
          } else {
            set layer [$box getTechLayer]
            if {[$layer getName] ni $lower} continue
            set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$corners $shape
          }
          incr shapes
        }
      }
    }

    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    set unit [$block getDbUnitsPerMicron]
    puts [format "macro %s moved by %+d nm in x and %+d nm in y onto the tracks, with %d supply shapes" \
      [$inst getName] [expr {$dx * 1000 / $unit}] [expr {$dy * 1000 / $unit}] $shapes]
    incr moved
  }
  return $moved
}

proc inside {box outline} {
  expr {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
        [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]}
}
