# Antennas, filler cells on every row, and the finished database

source flow/backend.tcl
set_thread_count $thread_count
load_backend_stage 8_route
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set violations [check_antennas -report_file $reports/9_antennas.rpt]
puts "antenna violations: $violations"

filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Every row holds filler or decap cells
set filled {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend filled $y $x
}
set empty 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $filled [$box yMin]]} {
    foreach x [dict get $filled [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
    }
  }
  if {!$found} { incr empty }
}
puts "rows without filler or decap cells: $empty of [llength [$block getRows]]"

save_stage 9_finish
