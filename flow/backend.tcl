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

# Router markers in a report written by -output_drc
proc count_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  llength [regexp -all -inline {violation type} $text]
}

# Detailed route after an incremental change. An incremental route works
# only in its own windows and can end with markers elsewhere (1,061 on M1
# after a trim round of one rebuild), which a second call clears, so it
# is called again while any marker is left.
proc route_until_clean {stage report} {
  global route_layers
  for {set pass 1} {$pass <= 4} {incr pass} {
    detailed_route -output_drc $report -bottom_routing_layer [lindex $route_layers 0] \
      -top_routing_layer [lindex $route_layers 1] -verbose 1
    set markers [count_markers $report]
    puts "$stage: route pass $pass, $markers markers"
    if {$markers == 0} return
  }
  puts "$stage: route left $markers markers after four passes"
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

