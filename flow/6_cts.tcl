# Clock trees: a trunk from the core_clk pin into the three parts of the L,
# balanced trees below it, a balanced tree of its own for each scheduled
# group behind one root delay, then timing repair at both corners

source flow/backend.tcl
source flow/clock_tree.tcl
source flow/notch.tcl
set_thread_count $thread_count
load_backend_stage 4_spares
read_sdc constraints/func.sdc
source $build_dir/schedule.tcl
set block [ord::get_db_block]

puts "macros moved onto the tracks: [macros_on_tracks]"
detailed_placement

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ* ICG*}

# Clock cells. The insertion window is 320 to 380 ps at SS, and a tree of
# RVT buffers came out near 400 ps, so the tree is LVT and the trunk SLVT.
set root_cell BUFx12f_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set tree_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set trunk_delay_cell BUFx4f_ASAP7_75t_L
set insertion_bottom 320.0
set insertion_top 380.0
set trunk_delay_room 18.0
set port_wire_reach 30.0
set tree_skew 30
set setup_margin 10
set hold_margin 5
set clock_slew_margin 10.0

# Group trees are SLVT: an LVT tree across the L to the far buffer macros
# took 220 ps, all the time that the group has ahead of the trunk delay
set group_cells {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set group_skew 5
set delay_cells {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# Scheduled sinks off the tree, each with the net it came from
set groups [scheduled_groups]
set sink_source {}
dict for {group pins} $groups {
  foreach pin $pins {
    set iterm [db_pin $pin]
    dict set sink_source [get_full_name $pin] [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Trunk: a root at the pin and one tap for each part of the L. The west arm
# is what lies above the long arm; the long arm is split at the median of
# its sinks, so each tap serves about a third of the sinks.
# A clock gate counts at the centre of its registers, where the tree builder
# will move it. Placement can leave it by its enable logic in another part of
# the L: the 1,400 MHz grade's lane gates stood in the west arm, and the
# west-arm tap's tree then crossed the L to the long arm and set the whole
# tree's insertion (runs/signoff_final14.rst).
proc sink_place {inst} {
  lassign [$inst getLocation] x y
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return [list [micron $x] [micron $y]] }
  set xs {}
  set ys {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] load_x load_y
    lappend xs [micron $load_x]
    lappend ys [micron $load_y]
  }
  if {![llength $xs]} { return [list [micron $x] [micron $y]] }
  list [mean $xs] [mean $ys]
}

lassign [notch_rect] notch_x notch_y die_x die_y
set clock_net [$block findNet core_clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks [list $iterm {*}[sink_place [$iterm getInst]]]
}
set long_arm_x {}
foreach sink $sinks {
  lassign $sink iterm x y
  if {$y <= [micron $notch_y]} { lappend long_arm_x $x }
}
set long_arm_x [lsort -real $long_arm_x]
set split_x [lindex $long_arm_x [expr {[llength $long_arm_x] / 2}]]
proc trunk_part {x y} {
  global notch_y split_x
  if {$y > [micron $notch_y]} { return west_arm }
  expr {$x < $split_x ? "long_arm_west" : "long_arm_east"}
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root [new_cell clock_trunk_root $root_cell [expr {[micron [$pin_box xMin]] - 3.0}] [expr {[micron [$pin_box yMin]] - 3.0}]]
set trunk_net [new_clock_net clock_trunk]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk_net

set parts {}
foreach sink $sinks {
  lassign $sink iterm x y
  dict lappend parts [trunk_part $x $y] $sink
}
set trunk_cells [list clock_trunk_root]
dict for {part members} $parts {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $members {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $members]
  set tap [new_cell clock_tap_$part $tap_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set tap_net [new_clock_net clock_tap_net_$part]
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $tap_net
  foreach sink $members {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend trunk_cells clock_tap_$part
  puts [format "trunk tap %s: %d sinks, at %.1f %.1f um" $part $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# Balanced trees below the trunk, and those of host_clk and cfg_clk from
# their west-edge pins
clock_tree_synthesis -root_buf [lindex $tree_cells 0] -buf_list $tree_cells -max_skew $tree_skew
set_propagated_clock [all_clocks]

# A delay cell ahead of the trunk root centres the registers in their
# insertion window, while the scheduled groups tap the clock ahead of it
set root_input [[$root findITerm A] getNet]
set trunk_delay [new_cell clock_trunk_delay $trunk_delay_cell [expr {[micron [$pin_box xMin]] - 6.0}] [expr {[micron [$pin_box yMin]] - 3.0}]]
set delayed_net [new_clock_net clock_trunk_delayed]
unset_dont_touch [get_cells clock_trunk_root]
[$root findITerm A] disconnect
[$trunk_delay findITerm A] connect $root_input
[$trunk_delay findITerm Y] connect $delayed_net
[$root findITerm A] connect $delayed_net
set_dont_touch [get_cells {clock_trunk_root clock_trunk_delay}]
detailed_placement
estimate_parasitics -placement

# The delay cell comes out again where the tree builder has made the tree
# late enough by itself: with it the latest register would stand less than
# trunk_delay_room under the window's top, and without it the earliest
# stays 10 ps above the bottom. The 1,400 MHz tree of run
# final14a came out 24 ps later than run s3's on the same netlist.
without_derates
set arrivals [lsort -real [unscheduled_arrivals core_clk {}]]
set delay_ps [expr {[arrival [get_pins clock_trunk_delay/Y]] - [arrival [get_pins clock_trunk_delay/A]]}]
if {[lindex $arrivals end] > $insertion_top - $trunk_delay_room && [lindex $arrivals 0] - $delay_ps > $insertion_bottom + 10.0} {
  unset_dont_touch [get_cells {clock_trunk_root clock_trunk_delay}]
  [$root findITerm A] disconnect
  [$trunk_delay findITerm A] disconnect
  [$trunk_delay findITerm Y] disconnect
  odb::dbInst_destroy $trunk_delay
  odb::dbNet_destroy $delayed_net
  [$root findITerm A] connect $root_input
  set_dont_touch [get_cells clock_trunk_root]
  estimate_parasitics -placement
  puts [format "trunk delay: left out, registers %.1f to %.1f ps with its %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $delay_ps]
} elseif {[lindex $arrivals 0] < $insertion_bottom + 10.0 && [lindex $arrivals end] + $delay_ps < $insertion_top - $trunk_delay_room} {
  # A second delay cell goes in where the earliest register stands less
  # than 10 ps above the window's bottom. The placement estimate here came
  # out 5 to 10 ps later than sign-off at the tree's early end (runs final16
  # and final17: 325.9 ps here, 316.2 ps at sign-off, at 1,500 MHz).
  set second_delay [new_cell clock_trunk_delay_second $trunk_delay_cell [expr {[micron [$pin_box xMin]] - 6.0}] [expr {[micron [$pin_box yMin]] - 6.0}]]
  set second_net [new_clock_net clock_trunk_delayed_second]
  unset_dont_touch [get_cells clock_trunk_root]
  [$root findITerm A] disconnect
  [$second_delay findITerm A] connect $delayed_net
  [$second_delay findITerm Y] connect $second_net
  [$root findITerm A] connect $second_net
  set_dont_touch [get_cells {clock_trunk_root clock_trunk_delay_second}]
  detailed_placement
  estimate_parasitics -placement
  set arrivals [lsort -real [unscheduled_arrivals core_clk {}]]
  puts [format "trunk delay: kept with a second cell, registers %.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]
} else {
  puts [format "trunk delay: kept, registers %.1f to %.1f ps with its %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $delay_ps]
}

# Scheduled groups. Arrivals are nominal, as the schedule is written; the
# constraints bring the derates back.
estimate_parasitics -placement
set grouped {}
dict for {group pins} $groups { foreach pin $pins { dict set grouped [get_full_name $pin] $group } }
lassign [tap_point $root_input] start_x start_y

# Histogram gates. A gate's own registers stay on the tree behind it, now
# behind a return buffer, and its macros go onto a branch buffer beside it,
# with a leaf for each register file that drives both its clock pins. The
# gates themselves become the sinks of the group's tree.
set histogram [group_prefix histogram]
set by_gate {}
foreach pin [dict get $groups histogram] {
  dict lappend by_gate [dict get $sink_source [get_full_name $pin]] $pin
}
set gate_count 0
set gate_clocks {}
set branch_pins {}
dict for {gate_net_name pins} $by_gate {
  set gate_net [$block findNet $gate_net_name]
  set output [net_driver $gate_net]
  set gate [$output getInst]
  lassign [$gate getLocation] gx gy
  set name ${histogram}_gate_$gate_count
  $output disconnect
  set out_net [new_clock_net ${name}_out]
  $output connect $out_net
  set return [new_cell ${name}_return [lindex $group_cells 0] [micron $gx] [micron $gy]]
  [$return findITerm Y] connect $gate_net
  set_delay_chain ${name}_return_delay $out_net [$return findITerm A] {}
  set branch [new_cell ${name}_branch [lindex $group_cells 0] [micron $gx] [micron $gy]]
  set branch_net [new_clock_net ${name}_branch_net]
  [$branch findITerm Y] connect $branch_net
  set_delay_chain ${name}_branch_delay $out_net [$branch findITerm A] {}
  foreach pin $pins { [db_pin $pin] connect $branch_net }
  build_leaves $name $branch_net $pins [lindex $group_cells 0]
  # The gate goes to SLVT, in the same footprint, since its delay now lies
  # ahead of its macros
  swap_flavour $gate SL
  set clock_iterm [$gate findITerm CLK]
  $clock_iterm disconnect
  lappend gate_clocks $clock_iterm
  dict set branch_pins $gate_count $pins
  incr gate_count
}

# Group roots at the trunk's start, ahead of the trunk delay, and a tree
# below each
foreach group {buffer histogram {decision carry}} {
  set prefix [group_prefix $group]
  set net [build_group_root $prefix $root_input $start_x $start_y]
  if {$group eq "histogram"} {
    foreach iterm $gate_clocks { $iterm connect $net }
  } else {
    foreach pin [dict get $groups $group] { [db_pin $pin] connect $net }
  }
  # The histogram tree is balanced at the gates, not at what lies behind
  # them, since the branches behind are matched by their own delays
  if {$group eq "histogram"} { group_tree $net -no_insertion_delay } else { group_tree $net }
}

# The leaves go to LVT, in the same footprints, so that the trim after
# routing can move each sink either way by its flavour alone
dict for {group pins} $groups {
  foreach inst [leaf_cells $pins] { swap_flavour $inst L }
}

# Every tree to the clock-path transition limit, with room for the routed
# wires, before the delays are fitted around the sizes
estimate_parasitics -placement
repair_clock_slew "tree slew" [expr {[clock_slew_limit] - $clock_slew_margin}] 0
detailed_placement
estimate_parasitics -placement

# Each group taps the latest net of the trunk from which it can still meet
# its offset with a root delay, so that it shares as much of the trunk with
# the registers as it can
set trunk [lsort -real -decreasing -index 1 [lmap net [trunk_nets $root_input] { list $net [lindex [tap_point $net] 2] }]]
set core_mean [mean [unscheduled_arrivals core_clk $grouped]]
puts [format "core_clk mean arrival %.1f ps before the group roots" $core_mean]
foreach group {buffer histogram {decision carry}} {
  set prefix [group_prefix $group]
  set root [$block findInst ${prefix}_root]
  set target [expr {$core_mean + [dict get $schedule $group]}]
  foreach entry $trunk {
    set net [lindex $entry 0]
    lassign [tap_point $net] x y
    $root setLocation [um $x] [um $y]
    set_delay_chain ${prefix}_delay $net [$root findITerm A] {}
    if {[cluster_arrival [dict get $groups $group]] <= $target - 5.0} break
  }
  puts [format "group %s: tap on %s, %.1f ps without a root delay, %.1f ps planned" $group [$net getName] \
    [cluster_arrival [dict get $groups $group]] $target]
  dict set group_tap $group $net
}

# Root delays against the mean of the unscheduled sinks, the histogram
# branches matched to the latest first, and the registers behind each return
# buffer brought back to the mean; twice, since the return delays move it
proc fit_groups {stage} {
  global groups schedule grouped group_tap branch_pins block histogram
  unset_dont_touch [get_cells -quiet clock_group_*]
  set branch_means {}
  dict for {index pins} $branch_pins {
    lassign [gate_parts $histogram $index] return branch out_net
    set_delay_chain ${histogram}_gate_${index}_branch_delay $out_net [$branch findITerm A] {}
    dict set branch_means $index [cluster_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $branch_means]]
  dict for {index pins} $branch_pins {
    lassign [gate_parts $histogram $index] return branch out_net
    set error [fit_delay_chain ${histogram}_gate_${index}_branch_delay $out_net [$branch findITerm A] $pins $latest]
    puts [format "%s: histogram branch %d %+.1f ps from the latest" $stage $index $error]
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    set core_mean [mean [unscheduled_arrivals core_clk $grouped]]
    dict for {group pins} $groups {
      set prefix [group_prefix $group]
      set root [$block findInst ${prefix}_root]
      set error [fit_delay_chain ${prefix}_delay [dict get $group_tap $group] [$root findITerm A] $pins \
        [expr {$core_mean + [dict get $schedule $group]}]]
      puts [format "%s: group %s root delay %s, %+.1f ps off" $stage $group [llength [delay_chain_cells ${prefix}_delay]] $error]
    }
    foreach return [return_buffers] {
      set name [$return getName]
      set registers [registers_behind [[$return findITerm Y] getNet]]
      set cells [delay_chain_cells ${name}_delay]
      set source [expr {[llength $cells] ? [[[$block findInst ${name}_delay_0] findITerm A] getNet] : [[$return findITerm A] getNet]}]
      set error [fit_delay_chain ${name}_delay $source [$return findITerm A] $registers $core_mean]
      puts [format "%s: %s delay %d, %d registers %+.1f ps off" $stage $name \
        [llength [delay_chain_cells ${name}_delay]] [llength $registers] $error]
    }
  }
  set_dont_touch [get_cells clock_group_*]
}
# host_clk and cfg_clk trees are short, near their west-edge pins. In scan
# shift all three pins carry the one scan clock, and the ports of the two
# domains are timed against its mean arrival, which the core_clk sinks
# make. A return buffer at each root, behind a delay chain, brings the two
# trees to that mean.
# The return buffer stands at the tree's root, unless that lies more than
# port_wire_reach from the pin: the neighbour's BUFx2 then drives the long
# wire to the chain, and the buffer and its chain move to the pin. The
# cfg_clk port's wire of 38 um to its chain reached 82.7 ps at SS in run
# final14c, over the 80 ps limit, where 32 um had passed.
foreach clock {host_clk cfg_clk} {
  set port_net [$block findNet $clock]
  set loads [$port_net getITerms]
  lassign [pin_location [get_pins [[lindex $loads 0] getName]]] x y
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set port_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [micron [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  if {abs($x - $port_x) + abs($y - $port_y) > $port_wire_reach} {
    puts [format "%s: return buffer moved from the root at %.1f %.1f um to the pin" $clock $x $y]
    set x [expr {[micron [[$block getCoreArea] xMin]] + 1.0}]
    set y $port_y
  }
  set return [new_cell clock_${clock}_return [lindex $group_cells 0] $x $y]
  set tree_net [new_clock_net clock_${clock}_tree]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$return findITerm Y] connect $tree_net
  swap_flavour $return L
  set_delay_chain clock_${clock}_return_delay $port_net [$return findITerm A] {}
}
fit_groups "group roots"

detailed_placement
estimate_parasitics -placement
report_groups "after the groups"

# A buffer at every port that meets logic, so the neighbour sees one known
# pin. Repair can take a port's buffer out again (cfg_rst_n lost its own in
# run final6), so the ports are buffered again after it.
set port_buffers 0
proc buffer_bare_ports {} {
  global block port_buffers
  set first $port_buffers
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {core_clk host_clk cfg_clk}} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -net $name -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $port]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    insert_buffer -net $name -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
  return [expr {$port_buffers - $first}]
}
puts "ports buffered: [buffer_bare_ports]"

# Timing repair on the tree, both corners and both modes at once
read_constraints_on_tree
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
puts "ports buffered after repair: [buffer_bare_ports]"
repair_clock_slew "tree slew after repair" [expr {[clock_slew_limit] - $clock_slew_margin}] 0
detailed_placement

# Repair moves the mean of the unscheduled sinks, so the root delays are
# set again against the mean that it left
without_derates
fit_groups "after repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_groups "after repair"
with_derates
report_backend_timing 6_cts

save_stage 6_cts
