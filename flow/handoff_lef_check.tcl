# Abstract and final DEF read back, listed for scripts/handoff/lef_check.py

source flow/settings.tcl
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
# The negative case reads the abstract without the overlap layer (none)
if {$::env(HANDOFF_OVERLAP) ne "none"} {
  source $::env(HANDOFF_OVERLAP)
}
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $::env(HANDOFF_LEF)
read_def $::env(HANDOFF_DEF)

set listing [open $::env(HANDOFF_LISTING) w]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts $listing "dbu [$block getDbUnitsPerMicron]"

proc rect_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Layers
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING OVERLAP}} continue
  set level [expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] : 0}]
  puts $listing "layer [$layer getName] [$layer getType] [$layer getSpacing] $level [$layer getDirection]"
}

# Floorplan: die, blockages, pins and the layers that its special wires use
puts $listing "def_die [rect_of [$block getDieArea]]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $listing "def_blockage [[$box getTechLayer] getName] [rect_of $box]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $listing "def_pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] [rect_of $box]"
    }
  }
}
set used {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set used [[$box getTechLayer] getName] 1 }
    }
  }
}
puts $listing "def_special_layers [dict keys $used]"

# Routing tracks, each pattern as origin, count and step
foreach grid [$block getTrackGrids] {
  set name [[$grid getTechLayer] getName]
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    puts $listing "def_tracks $name X [$grid getGridPatternX $index]"
  }
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    puts $listing "def_tracks $name Y [$grid getGridPatternY $index]"
  }
}

# Abstract
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts $listing "lef_missing [$block getName]"
  close $listing
  exit
}
lassign [$master getOrigin] origin_x origin_y
puts $listing "lef_master [$master getName] [$master getType]"
puts $listing "lef_size [$master getWidth] [$master getHeight]"
puts $listing "lef_origin $origin_x $origin_y"
foreach box [$master getObstructions] {
  puts $listing "lef_obs [[$box getTechLayer] getName] [rect_of $box]"
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $listing "lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [rect_of $box]"
    }
  }
}
close $listing
