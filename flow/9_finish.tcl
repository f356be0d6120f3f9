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

# Rows without a filler or decap cell
set filled {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict set filled $y 1
}
set empty 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {![dict exists $filled $y]} { incr empty }
}
puts "rows without filler or decap cells: $empty of [llength [$block getRows]]"

save_stage 9_finish
