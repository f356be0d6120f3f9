# Layout loading and cell sorting for the own sign-off scripts

source flow/settings.tcl

# A database of the flow, or a DEF with the kit's LEF
proc read_layout {path} {
  global platform_dir
  if {![file exists $path]} { error "no layout $path" }
  if {[string match *.def $path]} {
    set lef_dir $platform_dir/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $lef_dir/fakeram_256x64.lef
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "no block in $path" }
  return $block
}

# Taps, fillers and decaps hold no logic
proc physical_only {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

proc plain {name} { string map {\\ ""} $name }

# Result lines and the verdict, the same in every script
proc verdict {name ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $text"
  exit [expr {$ok ? 0 : 1}]
}

# A check that can't run fails, with the reason
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $name: the check could not run: $message"
    exit 1
  }
}

# Standard cells of every threshold at one corner (SS or FF), then the
# macros, whose views are typical only
proc read_corner_libraries {corner} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    # The dates the platform reads; SIMPLE RVT FF has a later issue beside it
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Parasitics from a SPEF, or estimated from the placement where no wire is
# routed yet
proc load_parasitics {block spef} {
  global platform_dir
  if {$spef ne ""} {
    if {![file exists $spef]} { error "no SPEF $spef" }
    read_spef $spef
    return "read from $spef"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { error "the layout is routed, so it needs its SPEF" }
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  return "estimated from the placement"
}
