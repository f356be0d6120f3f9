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
