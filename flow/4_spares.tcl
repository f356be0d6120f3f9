# Spare cells for metal-only fixes: one cluster of the mix in spare_mix at
# each point of a grid over the rows, inputs tied low, outputs open, placed
# legally with the rest (doc/floorplan.rst, spare cells)

source flow/common.tcl
set_thread_count $thread_count
load_stage 4_place
set block [ord::get_db_block]
set db [ord::get_db]

# Cells of one cluster, spares then ties
set cluster_cells {}
set input_count 0
foreach {role master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spare cell $master_name is in no library" }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $role$index $master]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr input_count $count }
  }
}
set tie_master [$db findMaster $spare_tie_cell]
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend cluster_cells [list tie$index $tie_master]
}

# Four rows of cells, each cell into the narrowest row, widest first
set row_count 4
set cluster_rows [lrepeat $row_count {}]
set row_widths [lrepeat $row_count 0]
set by_width [lsort -decreasing -integer -index 2 [lmap cell $cluster_cells { list {*}$cell [[lindex $cell 1] getWidth] }]]
foreach cell $by_width {
  set narrowest 0
  for {set row 1} {$row < $row_count} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} { set narrowest $row }
  }
  lset cluster_rows $narrowest [concat [lindex $cluster_rows $narrowest] [list $cell]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $cell 2]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Row segments by their bottom edge
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set core [$block getCoreArea]

# Room for a cluster with its lower left corner at x y: rows under every
# line of it, a site to spare at each side
proc cluster_fits {x y} {
  global segments row_count row_height cluster_width block
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set line 0} {$line < $row_count} {incr line} {
    set key [expr {$y + $line * $row_height}]
    if {![dict exists $segments $key]} { return 0 }
    set covered 0
    foreach segment [dict get $segments $key] {
      lassign $segment x1 x2
      if {$x1 <= $x - $site && $x2 >= $x + $cluster_width + $site} { set covered 1; break }
    }
    if {!$covered} { return 0 }
  }
  return 1
}

# The grid: each point takes the nearest place with room within a third of
# the pitch, on whole sites and rows
lassign $spare_pitch pitch_x pitch_y
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach_x [expr {int([um $pitch_x] / 3 / $site_width)}]
set reach_y [expr {int([um $pitch_y] / 3 / $row_height)}]
set clusters {}
for {set column 0} {($column + 0.5) * $pitch_x < [micron [$die xMax]]} {incr column} {
  for {set line 0} {($line + 0.5) * $pitch_y < [micron [$die yMax]]} {incr line} {
    set px [expr {[um [expr {($column + 0.5) * $pitch_x}]] - $cluster_width / 2}]
    set py [expr {[um [expr {($line + 0.5) * $pitch_y}]] - $row_count * $row_height / 2}]
    set px [expr {[$core xMin] + round(double($px - [$core xMin]) / $site_width) * $site_width}]
    set py [expr {[$core yMin] + round(double($py - [$core yMin]) / $row_height) * $row_height}]
    set best ""
    for {set dy [expr {-$reach_y}]} {$dy <= $reach_y} {incr dy} {
      for {set dx [expr {-$reach_x}]} {$dx <= $reach_x} {incr dx} {
        set x [expr {$px + $dx * $site_width}]
        set y [expr {$py + $dy * $row_height}]
        set distance [expr {abs($dx) * $site_width + abs($dy) * $row_height}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        if {[cluster_fits $x $y]} { set best [list $distance $x $y] }
      }
    }
    if {$best eq ""} continue
    dict set clusters [format "c%02dr%02d" $column $line] [lrange $best 1 2]
  }
}

# Cells and tie nets of each cluster. Each input takes the next tie net, a
# tie net feeds at most spare_tie_fanout inputs.
set spares {}
set ties {}
dict for {cluster place} $clusters {
  lassign $place x0 y0
  set tie_nets {}
  for {set index 0} {$index < $tie_count} {incr index} {
    lappend tie_nets [odb::dbNet_create $block ${spare_prefix}_${cluster}_low$index]
  }
  set inputs {}
  for {set line 0} {$line < $row_count} {incr line} {
    set y [expr {$y0 + $line * $row_height}]
    set orient [lindex [lindex [dict get $segments $y] 0] 2]
    set x $x0
    foreach cell [lindex $cluster_rows $line] {
      lassign $cell name master width
      set inst [odb::dbInst_create $block $master ${spare_prefix}_${cluster}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $width
      if {[string match tie* $name]} {
        set output [lindex [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]} }] 0]
        [$inst findITerm $output] connect [lindex $tie_nets [string range $name 3 end]]
        lappend ties $inst
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
      lappend spares $inst
    }
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $tie_nets [expr {$index / $spare_tie_fanout}]]
    incr index
  }
}
global_connect

# The optimizers keep their hands off spares and tie nets. Spare registers
# stay free: a dont_touch register stops the tree builder, and theirs have
# no clock and no path for any repair to take up.
set held [lmap inst [concat $spares $ties] {
  expr {[[$inst getMaster] isSequential] ? [continue] : [$inst getName]}
}]
set_dont_touch [get_cells $held]
set_dont_touch [get_nets ${spare_prefix}_*_low*]

detailed_placement
check_placement -verbose

# Cells and area with and without the spares
set spare_area 0.0
foreach inst $spares { set spare_area [expr {$spare_area + [micron [[$inst getMaster] getWidth]] * [micron [[$inst getMaster] getHeight]]}] }
set tie_area 0.0
foreach inst $ties { set tie_area [expr {$tie_area + [micron [[$inst getMaster] getWidth]] * [micron [[$inst getMaster] getHeight]]}] }
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cell_count
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/4_spares.rpt w]
puts $report [format "clusters %d, spare cells %d (%.1f um2), tie cells %d (%.1f um2)" \
  [dict size $clusters] [llength $spares] $spare_area [llength $ties] $tie_area]
puts $report [format "standard cells with spares %d (%.1f um2), without %d (%.1f um2)" $cell_count $cell_area \
  [expr {$cell_count - [llength $spares] - [llength $ties]}] [expr {$cell_area - $spare_area - $tie_area}]]
puts $report "cluster x_um y_um"
dict for {cluster place} $clusters {
  lassign $place x y
  puts $report [format "%s %.3f %.3f" $cluster [micron $x] [micron $y]]
}
close $report
puts "4_spares: [dict size $clusters] clusters, [llength $spares] spare cells, [llength $ties] tie cells"

run_hook SPARES
save_stage 4_spares
