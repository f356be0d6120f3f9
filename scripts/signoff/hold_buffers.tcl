# Hold-buffer area as a share of the standard-cell area

source scripts/signoff/layout.tcl

run_check hold_buffers {
  set block [read_layout $::env(OWN_LAYOUT)]
  set pattern $::env(OWN_HOLD_PATTERN)
  set limit 7.0

  # Buffers that hold repair reported, from the flow's logs
  set reported 0
  set logs {}
  if {[llength $::env(OWN_HOLD_LOGS)] == 0} { error "no log of the flow to find hold repair in" }
  foreach log $::env(OWN_HOLD_LOGS) {
    if {![file exists $log]} { error "no log $log" }
    set handle [open $log]
    foreach line [split [read $handle] \n] {
      if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
        incr reported $count
        dict incr logs [file tail $log] $count
      }
    }
    close $handle
  }

  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set strangers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $pattern [plain [$inst getName]]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
      if {![regexp {^(BUF|HB|DLY)} [$master getName]]} { lappend strangers "[plain [$inst getName]] ([$master getName])" }
    }
  }
  if {$cell_area <= 0} { error "no standard cells in the layout" }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "layout %s: %d cells named %s, %.1f of %.1f um2 of standard cells, %.2f%%" \
    $::env(OWN_LAYOUT) $hold_count $pattern $hold_area $cell_area $share]
  puts "hold buffers reported by repair in the logs: $reported [expr {[dict size $logs] ? "($logs)" : "(no hold repair in [llength $::env(OWN_HOLD_LOGS)] logs)"}]"

  # The pattern must find what repair put in, and only buffers
  if {$reported > 0 && $hold_count == 0} {
    verdict hold_buffers 0 "repair reported $reported hold buffers, but no cell is named $pattern"
  }
  if {[llength $strangers]} {
    verdict hold_buffers 0 "$pattern also names [llength $strangers] cells that are not buffers, such as [lrange $strangers 0 2]"
  }
  verdict hold_buffers [expr {$share < $limit}] [format "%.2f%% of the cell area in hold buffers, limit %.0f%%" $share $limit]
}
