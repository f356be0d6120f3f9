# Post-route ECO on the finished database: the scheduled groups and the
# registers behind the moved clock gates retimed on the extracted wires,
# setup and hold repaired at both corners, the touched nets routed again.
# With nothing to fix, the database passes through.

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

# Shorts left by the router only warn here; the route's violation count
# judges them
proc extract {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
}
extract
write_spef $build_dir/10_eco_before.spef
read_constraints_on_tree
report_backend_timing 10_eco_before

# Every hang chain with the sinks that it serves: macros and carry copies
# behind clock_hang_N, the registers behind a moved clock gate for
# clock_hang_delay_N
set groups [scheduled_groups]
set grouped {}
dict for {group pins} $groups { foreach pin $pins { dict set grouped [get_full_name $pin] $group } }
proc chain_end {chain} {
  global block
  set last [$block findInst ${chain}_0]
  for {set i 1} {[$block findInst ${chain}_$i] ne "NULL"} {incr i} { set last [$block findInst ${chain}_$i] }
  return [[$last findITerm Y] getNet]
}
proc loads_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [get_pins [$iterm getName]] }
  }
  return $pins
}
proc registers_below {net} {
  set pins {}
  foreach below [tree_nets $net] {
    foreach iterm [$below getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} { lappend pins [get_pins [$iterm getName]] }
    }
  }
  return $pins
}

# Chains more than 5 ps off, on the extracted wires and nominal as the
# schedule is written. A moved gate's registers aim 8 ps past the mean,
# since their spread reaches further below it than above.
proc chains_off {stage} {
  global block grouped schedule
  unset_timing_derate
  set core_mean [mean [unscheduled_arrivals core_clk $grouped]]
  set chains {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clock_hang_(delay_)?\d+)_0$} [$inst getName] -> chain delay]} continue
    set tap_pins [loads_of [chain_end $chain]]
    if {$delay ne ""} {
      set sinks [registers_below [chain_end $chain]]
      set target [expr {$core_mean + 8.0}]
    } else {
      set sinks $tap_pins
      set target [expr {$core_mean + [dict get $schedule [dict get $grouped [get_full_name [lindex $sinks 0]]]]}]
    }
    set error [expr {[mean [lmap pin $sinks { arrival $pin }]] - $target}]
    puts [format "%s: %s, %d sinks %+.1f ps off" $stage $chain [llength $sinks] $error]
    if {abs($error) > 5.0} { lappend chains $chain $tap_pins $error }
  }
  source constraints/environment.sdc
  return $chains
}

# Each chain is chosen again on placement estimates, aimed at its own
# estimated arrival less what the extracted one misses, from the tap it
# has now. The extracted wires then come back for every net that kept its
# route.
proc retune {chains} {
  global hang_cells build_dir
  set hang_cells {BUFx2_ASAP7_75t_R 32 BUFx4f_ASAP7_75t_L 26 BUFx12f_ASAP7_75t_L 24}
  write_spef $build_dir/10_eco_round.spef
  unset_timing_derate
  estimate_parasitics -placement
  foreach {chain pins error} $chains {
    set estimated [mean [lmap pin $pins { arrival $pin }]]
    set tap [[[[ord::get_db_block] findInst ${chain}_0] findITerm A] getNet]
    lassign [pin_location [lindex $pins 0]] cx cy
    unset_dont_touch [get_cells ${chain}_*]
    set result [hang_cluster $chain [list $cx $cy $pins] [list $tap] [expr {$estimated - $error}]]
    set_dont_touch [get_cells ${chain}_*]
    puts [format "%s: rebuilt behind %d x %s" $chain [lindex $result 1] [lindex $result 2]]
  }
  source constraints/environment.sdc
  read_spef $build_dir/10_eco_round.spef
}

proc route_changes {} {
  global reports
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/10_eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
  extract
}

set chains [chains_off 10_eco_before]
set hold_slack [worst_slack -corner fast -min]
set clock_setup {}
foreach clock {core_clk host_clk cfg_clk} {
  lappend clock_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -path_group $clock] 0] slack]
}
set clock_setup [tcl::mathfunc::min {*}$clock_setup]
puts [format "10_eco: %d chains off, clock setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [expr {[llength $chains] / 3}] $clock_setup $hold_slack]

if {[llength $chains] || $clock_setup < 0 || $hold_slack < 0} {
  # Fillers out for room; decap cells stay where the router saw them
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} { $inst setPlacementStatus LOCKED }
  }

  # Clock rounds: the estimates miss the extracted arrivals by up to 40 ps,
  # so each round is routed and extracted before the next is judged
  for {set round 1} {$round <= 4 && [llength $chains]} {incr round} {
    global_route -start_incremental
    retune $chains
    route_changes
    set chains [chains_off "10_eco_round_$round"]
  }

  # Setup and hold on the extracted wires
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin 0 -hold_margin 3
  route_changes
  chains_off 10_eco_after

  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} { $inst setPlacementStatus PLACED }
  }
  filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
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
