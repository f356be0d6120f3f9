# Reports at the first placement: timing at SS with derates and uncertainty,
# cells and thresholds, density by region, readout_tready, first drop estimate

source flow/common.tcl
source flow/notch.tcl
set_thread_count $thread_count
load_stage 4_spares
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/5_summary.rpt w]
proc note {text} {
  global summary
  puts $summary $text
  puts $text
}

# Timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_hold.rpt
note [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
note [format "hold WNS %.1f ps (ideal clocks, before the tree and hold repair)" [worst_slack -min]]
set endpoints [sta::endpoint_violation_count max]
note "setup endpoints failing: $endpoints"

# Failing paths with their depth and unit
set failing [open $reports/5_failing_paths.rpt w]
puts $failing "slack_ps depth start end"
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { incr depth }
  }
  puts $failing [format "%.1f %d %s %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $failing

# Cells, area and thresholds
set counts {}
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
  dict incr counts $vt
}
note [format "cells %d (without taps), area %.0f um2" $cells $area]
foreach vt {R L SL} {
  set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  note [format "  %-2s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# Density by region: cell area over the row area of each part of the L
lassign [notch_rect] notch_x notch_y die_x die_y
set hist_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $notch_y && [string match {gen_histogram*} [string map {\\ ""} [$inst getName]]]} {
    set hist_east [expr {max($hist_east, [$box xMax] + [um $macro_halo])}]
  }
}
set regions [list \
  "long arm, lanes" [list $hist_east 0 $die_x $notch_y] \
  "long arm, west end (histograms 0 and 1)" [list 0 0 $hist_east $notch_y] \
  "west arm" [list 0 $notch_y $notch_x $die_y]]
proc clipped_area {box region} {
  lassign $region rx1 ry1 rx2 ry2
  set w [expr {min([$box xMax], $rx2) - max([$box xMin], $rx1)}]
  set h [expr {min([$box yMax], $ry2) - max([$box yMin], $ry1)}]
  if {$w <= 0 || $h <= 0} { return 0.0 }
  expr {[micron $w] * [micron $h]}
}
note "density by region: cell area over the row area, and over the region less its macros (plan: under 60%)"
foreach {name region} $regions {
  set rows 0.0
  foreach row [$block getRows] { set rows [expr {$rows + [clipped_area [$row getBBox] $region]}] }
  set used 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [clipped_area [$inst getBBox] $region]}]
      continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + [clipped_area [$inst getBBox] $region]}]
  }
  lassign $region rx1 ry1 rx2 ry2
  set free [expr {[micron [expr {$rx2 - $rx1}]] * [micron [expr {$ry2 - $ry1}]] - $macros}]
  note [format "  %-42s %7.0f um2: %.1f%% of %.0f um2 of rows, %.1f%% of %.0f um2 free" \
    $name $used [expr {100.0 * $used / max($rows, 1)}] $rows [expr {100.0 * $used / $free}] $free]
}

# Densest 20 um bins
set bin [um 20]
set used {}
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  dict incr used [expr {$x / $bin}],[expr {$y / $bin}] [expr {[$master getWidth] * [$master getHeight]}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key_y [expr {[$box yMin] / $bin}]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    set w [expr {min([$box xMax], ($bx + 1) * $bin) - max([$box xMin], $bx * $bin)}]
    if {$w > 0} { dict incr free $bx,$key_y [expr {$w * [$box dy]}] }
  }
}
set ranked {}
dict for {key area} $used {
  if {![dict exists $free $key] || [dict get $free $key] < [um 10] * [um 10]} continue
  lappend ranked [list [expr {double($area) / [dict get $free $key]}] $key]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
note "densest 20 um bins (column,row of bins: density)"
foreach item [lrange $ranked 0 4] { note [format "  %s: %.1f%%" [lindex $item 1] [expr {100 * [lindex $item 0]}]] }

# readout_tready: its tree and its paths
set tready [$block findBTerm readout_tready]
set sinks 0
set levels 0
set frontier [list [$tready getNet]]
while {[llength $frontier]} {
  set next {}
  incr levels
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $name]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend next [$out getNet] } }
      } else {
        incr sinks
      }
    }
  }
  set frontier $next
}
note "readout_tready drives $sinks cell inputs through $levels levels of buffers"
set tready_ends [find_timing_paths -from [get_ports readout_tready] -path_delay max -group_path_count 5000 -endpoint_path_count 1]
note "readout_tready reaches [llength $tready_ends] timed endpoints"
report_checks -from [get_ports readout_tready] -path_delay max -digits 1 > $reports/5_tready.rpt
set tready_paths [find_timing_paths -from [get_ports readout_tready] -path_delay max]
if {[llength $tready_paths]} {
  note [format "readout_tready worst setup slack %.1f ps" [get_property [lindex $tready_paths 0] slack]]
} else {
  note "readout_tready: no timed path"
}

# scan_enable tree
set scan_net [[$block findBTerm scan_enable] getNet]
note "scan_enable drives [llength [$scan_net getITerms]] pins at the port net"

# First static drop on VDD at SS, fed at an assumed bump array of at most
# 40 um spread evenly over the die, 16 um pads on M9
set sources [open $reports/5_vdd_sources.csv w]
set die_width [micron $die_x]
set die_height [micron $die_y]
set columns [expr {int(ceil($die_width / 40.0))}]
set rows [expr {int(ceil($die_height / 40.0))}]
for {set i 0} {$i < $columns} {incr i} {
  set x [expr {($i + 0.5) * $die_width / $columns}]
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {($j + 0.5) * $die_height / $rows}]
    if {$x >= [micron $notch_x] && $y >= [micron $notch_y]} continue
    puts $sources [format "%.2f, %.2f, 16, 0.63" $x $y]
  }
}
close $sources
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[catch {
  analyze_power_grid -net VDD -vsrc $reports/5_vdd_sources.csv -error_file $reports/5_ir_errors.rpt \
    -voltage_file $reports/5_vdd_voltage.csv
} message]} {
  note "static drop on VDD not estimated: $message"
} else {
  set handle [open $reports/5_vdd_voltage.csv]
  gets $handle
  set cells 0
  set over 0
  set total 0.0
  set worst 0.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    if {[string match *u_macro* $name]} continue
    set drop [expr {0.63 - $volts}]
    incr cells
    set total [expr {$total + $drop}]
    set worst [expr {max($worst, $drop)}]
    if {$drop > 0.02 * 0.63} { incr over }
  }
  close $handle
  note [format "static drop on VDD at cell pins: mean %.1f mV, worst %.1f mV, %d of %d cells over 2%%" \
    [expr {1000 * $total / $cells}] [expr {1000 * $worst}] $over $cells]
}

close $summary
