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
proc chain_length {chain {part ""}} {
  global block
  set count 0
  while {[$block findInst ${chain}_$part$count] ne "NULL"} { incr count }
  return $count
}

# The net that a chain ends on, behind its pads if it has any
proc chain_end {chain} {
  global block
  set pads [chain_length $chain pad_]
  set last [expr {$pads ? "${chain}_pad_[expr {$pads - 1}]" : "${chain}_[expr {[chain_length $chain] - 1}]"}]
  [[$block findInst $last] findITerm Y] getNet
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

# Chains more than 6 ps off, on the extracted wires and nominal as the
# schedule is written. A moved gate's registers aim 8 ps past the mean,
# since their spread reaches further below it than above.
proc chains_off {stage} {
  global block grouped schedule
  without_derates
  set core_mean [mean [unscheduled_arrivals core_clk $grouped]]
  set chains {}
  set ::worst_chain_error 0.0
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
    set ::worst_chain_error [expr {max($::worst_chain_error, abs($error))}]
    if {abs($error) > 6.0} { lappend chains $chain $tap_pins $error }
  }
  with_derates
  return $chains
}

# Each chain gets one step a round, made where the estimates hold: at its
# sinks, not along its long wires, which the estimates miss by up to 40 ps.
# An early chain gets pad buffers in front of its sinks, a late one loses
# pads, and the pads may take other cells for the finer steps; only a
# chain without pads changes its own cells. The step is the one whose
# change of estimated arrival comes nearest to 0.6 of what the extracted
# arrival misses. The extracted wires then come back for every net that
# kept its route.
proc set_pads {chain pins count cell} {
  global block
  foreach pin $pins { [db_pin $pin] disconnect }
  set old_nets {}
  for {set i 0} {[$block findInst ${chain}_pad_$i] ne "NULL"} {incr i} {
    set inst [$block findInst ${chain}_pad_$i]
    lappend old_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  set last [$block findInst ${chain}_[expr {[chain_length $chain] - 1}]]
  set net [[$last findITerm Y] getNet]
  # Pads stand at the chain's last buffer, which the rounds leave in place.
  # Placed at a macro's clock pin, on a pin edge without rows, they were
  # legalized to other sites each round, and one output-buffer chain swung
  # from -49 to +68 to -66 ps in the last three rounds of the grid trials.
  lassign [$last getLocation] x y
  set x [micron $x]
  set y [micron $y]
  set driver [chain_driver $pins]
  for {set i 0} {$i < $count} {incr i} {
    set master [expr {$i == $count - 1 && $driver ne "" ? $driver : $cell}]
    set inst [new_cell ${chain}_pad_$i $master $x $y]
    [$inst findITerm A] connect $net
    set net [new_clock_net ${chain}_pad_net_$i]
    [$inst findITerm Y] connect $net
  }
  foreach pin $pins { [db_pin $pin] connect $net }
}

proc set_chain_cells {chain cell} {
  global block
  set count [chain_length $chain]
  set keep_last [expr {[chain_length $chain pad_] == 0}]
  for {set i 0} {$i < $count - $keep_last} {incr i} {
    [$block findInst ${chain}_$i] swapMaster [[ord::get_db] findMaster $cell]
  }
}

proc retune {chains} {
  global build_dir block
  write_spef $build_dir/10_eco_round.spef
  without_derates
  estimate_parasitics -placement
  set pad_cells {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_L}
  set chain_cells {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
  foreach {chain pins error} $chains {
    unset_dont_touch [get_cells ${chain}_*]
    set now [cluster_arrival $pins]
    set wanted [expr {$now - 0.6 * $error}]
    set pads [chain_length $chain pad_]
    set masters {}
    for {set i 0} {$i < [chain_length $chain]} {incr i} { lappend masters [[$block findInst ${chain}_$i] getMaster] }
    set pad_cell [expr {$pads ? [[[$block findInst ${chain}_pad_0] getMaster] getName] : "BUFx2_ASAP7_75t_R"}]

    set options {}
    if {$error < 0} {
      foreach cell $pad_cells {
        for {set k 1} {$k <= 4} {incr k} { lappend options [list pads [expr {$pads + $k}] $cell] }
      }
    } else {
      for {set k 1} {$k <= $pads} {incr k} { lappend options [list pads [expr {$pads - $k}] $pad_cell] }
    }
    if {$pads} {
      foreach cell $chain_cells { lappend options [list pads $pads $cell] }
    } else {
      foreach cell $chain_cells { lappend options [list cells $cell] }
    }

    set best [list [expr {abs($wanted - $now)}] none]
    foreach option $options {
      set_pads $chain $pins $pads $pad_cell
      for {set i 0} {$i < [llength $masters]} {incr i} { [$block findInst ${chain}_$i] swapMaster [lindex $masters $i] }
      if {[lindex $option 0] eq "pads"} {
        set_pads $chain $pins [lindex $option 1] [lindex $option 2]
      } else {
        set_chain_cells $chain [lindex $option 1]
      }
      set miss [expr {abs([cluster_arrival $pins] - $wanted)}]
      if {$miss < [lindex $best 0]} { set best [list $miss $option] }
    }
    set option [lindex $best 1]
    set_pads $chain $pins $pads $pad_cell
    for {set i 0} {$i < [llength $masters]} {incr i} { [$block findInst ${chain}_$i] swapMaster [lindex $masters $i] }
    if {[lindex $option 0] eq "pads"} {
      set_pads $chain $pins [lindex $option 1] [lindex $option 2]
    } elseif {[lindex $option 0] eq "cells"} {
      set_chain_cells $chain [lindex $option 1]
    }
    set_dont_touch [get_cells ${chain}_*]
    puts [format "%s: %s, %+.1f ps wanted, %+.1f ps estimated" $chain $option \
      [expr {$wanted - $now}] [expr {[cluster_arrival $pins] - $now}]]
  }
  with_derates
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
  # The chains share their upstream nets, so a step on one moves the others
  # too, and in the grid trials the rounds began to swing after the fourth
  # (worst chain 16.0, 20.1, 53.0, 66.2, 69.8 ps). The rounds end when one
  # leaves the worst chain further off than the round before.
  set previous $::worst_chain_error
  for {set round 1} {$round <= 8 && [llength $chains]} {incr round} {
    global_route -start_incremental
    retune $chains
    route_changes
    set chains [chains_off "10_eco_round_$round"]
    if {$::worst_chain_error > $previous} {
      puts [format "10_eco: round %d left the worst chain %.1f ps off, %.1f ps before it: the clock rounds end" \
        $round $::worst_chain_error $previous]
      break
    }
    set previous $::worst_chain_error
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
