# Two corners and the built clock tree, for the stages behind placement

source flow/common.tcl

proc read_two_corners {} {
  global lib_dir corner_files
  set corner_files {}
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    set files {}
    foreach vt {RVT LVT SLVT} {
      foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
      }
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
    foreach file $files { read_liberty -corner $corner $file }
    dict set corner_files $corner $files
  }
}

# Scan shift is timed beside the functional mode, at both corners, so that
# repair sees its hold checks too
proc define_modes {} {
  global corner_files
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty [dict get $corner_files slow]
  define_scene shift_fast -mode shift -liberty [dict get $corner_files fast]
  set_mode func
}

# One corner alone, for views written a corner a session
proc read_one_corner {tag} {
  global lib_dir
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# The port budgets follow the mean arrival of the built tree, so the
# constraints are read once the parasitics are there
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  set_mode func
  set_propagated_clock [all_clocks]
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

proc load_backend_stage {name} {
  global build_dir
  read_two_corners
  read_db $build_dir/$name.odb
  set_wire_values
  define_modes
}

# Setup at SS and hold at FF, the cells and their thresholds
proc report_backend_timing {stage} {
  global build_dir
  file mkdir $build_dir/reports
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build_dir/reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build_dir/reports/${stage}_hold.rpt
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $stage \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
  puts [format "%s: shift mode setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $stage \
    [worst_slack -scene shift_slow -max] [worst_slack -scene shift_fast -min] [worst_slack -scene shift_slow -min]]
  foreach group {core_clk host_clk cfg_clk} {
    set setup [find_timing_paths -path_delay max -corner slow -group_path_count 1 -path_group $group]
    set hold [find_timing_paths -path_delay min -corner fast -group_path_count 1 -path_group $group]
    if {![llength $setup] || ![llength $hold]} continue
    puts [format "%s: %s setup %.1f ps at SS, hold %.1f ps at FF" $stage $group \
      [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
  }

  # Failing setup ends, those of the scan ports apart
  set scan_ports 0
  set others 0
  set worst_other ""
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[string match scan_in* $from] || [string match scan_out* $to]} {
      incr scan_ports
    } else {
      incr others
      if {$worst_other eq ""} { set worst_other [format "%.1f ps, %s to %s" [get_property $path slack] $from $to] }
    }
  }
  puts "$stage: failing setup ends at SS: $scan_ports on scan ports, $others others[expr {$others ? ", worst $worst_other" : ""}]"
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  puts [format "%s: %d cells, %.0f um2, SLVT %.1f%% of the cells" $stage $cells $area [expr {100.0 * $slvt / $cells}]]
}

# The macros' signal pins are M4 squares of one track width on their west
# edge, reached only along an M4 track. Macros that the floorplan left off
# the track grid move by under half a pitch in y until their pins sit on
# it. The supply wires on M4 to M6 over each of them move along, with the
# vias from M4 up to M7, so each stack keeps its pad on the supply pin; the
# M7 pads take up the offset, and the straps above stay.
proc macros_on_m4_tracks {} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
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
    if {$dy == 0} continue

    set outline [$inst getBBox]
    set shapes 0
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![inside $box $outline]} continue
          set shape [$box getWireShapeType]
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ni $lower} continue
            lassign [$box getViaXY] vx vy
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $via $vx [expr {$vy + $dy}] $shape
          } else {
            set layer [$box getTechLayer]
            if {[$layer getName] ni $lower} continue
            set corners [list [$box xMin] [expr {[$box yMin] + $dy}] [$box xMax] [expr {[$box yMax] + $dy}]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$corners $shape
          }
          incr shapes
        }
      }
    }

    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $dy}]
    $inst setPlacementStatus $status
    puts [format "macro %s moved by %+d nm onto the M4 tracks, with %d supply shapes" \
      [$inst getName] [expr {$dy * 1000 / [$block getDbUnitsPerMicron]}] $shapes]
    incr moved
  }
  return $moved
}

proc inside {box outline} {
  expr {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
        [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]}
}
