# Share of SLVT cells among the standard cells

source scripts/signoff/layout.tcl

run_check slvt_share {
  set block [read_layout $::env(OWN_LAYOUT)]
  set limit 32.0
  set counts {R 0 L 0 SL 0}
  set unsorted {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      lappend unsorted [$master getName]
      continue
    }
    dict incr counts $vt
  }
  if {[llength $unsorted]} { error "cells of no known threshold: [lsort -unique $unsorted]" }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} { error "no standard cells in the layout" }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "layout %s: %d cells, RVT %d, LVT %d, SLVT %d" $::env(OWN_LAYOUT) $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
  verdict slvt_share [expr {$share <= $limit}] [format "%.1f%% of the cells are SLVT, limit %.0f%%" $share $limit]
}
