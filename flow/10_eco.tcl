# Post-route ECO on the finished database: scheduled groups retimed on the
# extracted wires, setup and hold repaired at both corners, the touched
# nets routed again. With nothing to fix, the database passes through.

source flow/backend.tcl
source flow/clock_tree.tcl
set_thread_count $thread_count
load_backend_stage 9_finish
source $build_dir/schedule.tcl
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ* ICG*}
set_extraction_rules_file $platform_dir/rcx_patterns.rules

proc extract {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
extract
read_constraints_on_tree
report_backend_timing 10_eco_before

# Groups on the extracted wires, nominal as the schedule is written. A
# cluster more than 8 ps off gets its chain chosen again.
set groups [scheduled_groups]
set grouped {}
dict for {group pins} $groups { foreach pin $pins { dict set grouped [get_full_name $pin] $group } }
unset_timing_derate
set core_mean [mean [unscheduled_arrivals core_clk $grouped]]
set off_clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clock_hang_\d+)_0$} $name -> chain]} continue
  set pins {}
  set last $inst
  for {set i 1} {[$block findInst ${chain}_$i] ne "NULL"} {incr i} { set last [$block findInst ${chain}_$i] }
  foreach iterm [[[$last findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [get_pins [$iterm getName]] }
  }
  set group [dict get $grouped [get_full_name [lindex $pins 0]]]
  set target [expr {$core_mean + [dict get $schedule $group]}]
  set measured [mean [lmap pin $pins { arrival $pin }]]
  set error [expr {$measured - $target}]
  puts [format "group %s: %s %+.1f ps off" $group $chain $error]
  if {abs($error) > 8.0} { lappend off_clusters $chain $group $pins $measured $target }
}
source constraints/environment.sdc

set setup_slack [worst_slack -corner slow -max]
set hold_slack [worst_slack -corner fast -min]
set clock_setup {}
foreach clock {core_clk host_clk cfg_clk} {
  lappend clock_setup [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock] 0] slack]
}
set clock_setup [tcl::mathfunc::min {*}$clock_setup]
puts [format "10_eco: %d clusters off, clock setup WNS %.1f ps, hold WNS %.1f ps at FF" \
  [expr {[llength $off_clusters] / 5}] $clock_setup $hold_slack]

if {[llength $off_clusters] || $clock_setup < 0 || $hold_slack < 0} {
  # Fillers out for room; decap cells stay where the router saw them
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental

  # Chains are chosen on placement estimates, so each aims at its own
  # estimated arrival moved by what the extracted one misses
  set hang_cells {BUFx2_ASAP7_75t_R 32 BUFx4f_ASAP7_75t_L 26 BUFx12f_ASAP7_75t_L 24}
  unset_timing_derate
  estimate_parasitics -placement
  foreach {chain group pins measured target} $off_clusters {
    set estimated [mean [lmap pin $pins { arrival $pin }]]
    set target [expr {$estimated + $target - $measured}]
    set first [$block findInst ${chain}_0]
    set tap [[$first findITerm A] getNet]
    lassign [pin_location [lindex $pins 0]] cx cy
    set candidates [expr {$group eq "histogram" ? [list $tap] : [core_tree_nets]}]
    unset_dont_touch [get_cells ${chain}_*]
    set result [hang_cluster $chain [list $cx $cy $pins] $candidates $target]
    set_dont_touch [get_cells ${chain}_*]
    puts [format "group %s: %s now %+.1f ps off" $group $chain [lindex $result 3]]
  }
  source constraints/environment.sdc

  estimate_parasitics -placement
  repair_timing -setup -hold -setup_margin 0 -hold_margin 2
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/10_eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} { $inst setPlacementStatus PLACED }
  }
  filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}

# The database and the DEF go out before extraction, which drops the
# router's patches
save_stage 10_eco
file copy -force $build_dir/10_eco.def $build_dir/6_final.def
write_db $build_dir/6_final.odb

extract
write_spef $build_dir/6_final.spef
read_constraints_on_tree
report_backend_timing 10_eco
