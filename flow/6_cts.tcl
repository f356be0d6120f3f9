# Clock trees: a trunk from the core_clk pin into the three parts of the L,
# balanced trees below it, the scheduled groups hung back at their offsets,
# then timing repair at both corners

source flow/backend.tcl
source flow/clock_tree.tcl
source flow/notch.tcl
set_thread_count $thread_count
load_backend_stage 4_place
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
set tree_skew 30
set setup_margin 10
set hold_margin 5

# Scheduled macros off the tree
set groups [scheduled_groups]
set macro_source {}
foreach group {buffer histogram} {
  foreach pin [dict get $groups $group] {
    set iterm [db_pin $pin]
    dict set macro_source [get_full_name $pin] [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Trunk: a root at the pin and one tap for each part of the L. The west arm
# is what lies above the long arm; the long arm is split at the median of
# its sinks, so each tap serves about a third of the sinks.
lassign [notch_rect] notch_x notch_y die_x die_y
set clock_net [$block findNet core_clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $iterm [micron $x] [micron $y]]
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

# Scheduled groups, from the mean arrival of the unscheduled sinks. Each
# chain buffer's delay is a first guess, the chains are timed as built.
# Arrivals are nominal, as the schedule is written; the constraints bring
# the derates back.
without_derates
set hang_cells {BUFx2_ASAP7_75t_R 32 BUFx4f_ASAP7_75t_L 26 BUFx12f_ASAP7_75t_L 24}
set grouped {}
dict for {group pins} $groups { foreach pin $pins { dict set grouped [get_full_name $pin] $group } }
set core_mean [mean [unscheduled_arrivals core_clk $grouped]]
puts [format "core_clk mean arrival %.1f ps before the groups" $core_mean]
proc report_hang {group name pins result} {
  lassign $result net count cell error
  puts [format "group %s: %s, %d sinks on %s behind %d x %s, %+.1f ps off" \
    $group $name [llength $pins] [$net getName] $count $cell $error]
}

# Buffer group and decision carry hang on the core_clk tree
set index 0
foreach group {buffer {decision carry}} {
  set target [expr {$core_mean + [dict get $schedule $group]}]
  foreach cluster [clusters_of [dict get $groups $group] 30.0] {
    set name clock_hang_$index
    incr index
    report_hang $group $name [lindex $cluster 2] [hang_cluster $name $cluster [core_tree_nets] $target]
  }
}

# The histogram macros stay behind their updater's clock gate, which the
# tree put too late for them. The gate moves up the tree until its latest
# macro pair, right behind it, arrives on schedule, and a delay chain gives
# the gate's own registers their time back. The gate is upsized, since
# ICGx1 is too slow to drive the macros' branch.
set target [expr {$core_mean + [dict get $schedule histogram]}]
set gate_cell ICGx4_ASAP7_75t_L
set by_gate {}
foreach pin [dict get $groups histogram] {
  dict lappend by_gate [dict get $macro_source [get_full_name $pin]] $pin
}
dict for {gate_net_name pins} $by_gate {
  set gate_net [$block findNet $gate_net_name]
  set gate [[net_driver $gate_net] getInst]
  $gate swapMaster [[ord::get_db] findMaster $gate_cell]
  set clock_pin [get_pins [$gate getName]/CLK]
  lassign [$gate getLocation] gx gy
  set gate_xy [list [micron $gx] [micron $gy]]
  set subtree {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} { lappend subtree [get_pins [$iterm getName]] }
  }
  set subtree_at [cluster_arrival $subtree]

  # Macro pairs, each behind one buffer at first
  set clusters {}
  foreach cluster [clusters_of $pins 20.0] {
    set name clock_hang_$index
    incr index
    build_chain $name [lindex $cluster 2] $gate_net 1 BUFx12f_ASAP7_75t_L "" $gate_xy [lrange $cluster 0 1]
    lappend clusters $name $cluster
  }
  set lead 0.0
  foreach {name cluster} $clusters {
    set lead [expr {max($lead, [cluster_arrival [lindex $cluster 2]] - [arrival $clock_pin])}]
  }
  set result [hang_cluster clock_hang_gate_$index [list {*}$gate_xy [list $clock_pin]] [core_tree_nets] [expr {$target - $lead}]]
  report_hang histogram "[$gate getName] moved" [list $clock_pin] $result

  set result [hang_cluster clock_hang_delay_$index [list {*}$gate_xy $subtree] [list $gate_net] $subtree_at]
  report_hang histogram "[$gate getName] delayed" $subtree $result
  incr index

  foreach {name cluster} $clusters {
    report_hang histogram $name [lindex $cluster 2] [hang_cluster $name $cluster [list $gate_net] $target]
  }
}

# host_clk and cfg_clk trees are short, near their west-edge pins. In scan
# shift all three pins carry the one scan clock, and the ports of the two
# domains are timed against its mean arrival, which the core_clk sinks
# make. A delay chain at each root brings the two trees to that mean.
foreach clock {host_clk cfg_clk} {
  set port_net [$block findNet $clock]
  set roots {}
  foreach iterm [$port_net getITerms] { lappend roots [get_pins [$iterm getName]] }
  set values {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] { lappend values [arrival $pin] }
  set lag [expr {$core_mean - [mean $values]}]
  lassign [pin_location [lindex $roots 0]] rx ry
  set name clock_hang_delay_$index
  incr index
  set result [hang_cluster $name [list $rx $ry $roots] [list $port_net] [expr {[cluster_arrival $roots] + $lag}]]
  report_hang $clock "$name at the root" $roots $result
}

detailed_placement
set_dont_touch [get_cells clock_hang_*]

proc report_groups {stage} {
  global groups schedule grouped
  set core_mean [mean [unscheduled_arrivals core_clk $grouped]]
  set values [lsort -real [unscheduled_arrivals core_clk $grouped]]
  puts [format "%s: core_clk unscheduled mean %.1f ps, %.1f to %.1f ps" $stage $core_mean [lindex $values 0] [lindex $values end]]
  dict for {group pins} $groups {
    set offsets {}
    foreach pin $pins { lappend offsets [expr {[arrival $pin] - $core_mean}] }
    set offsets [lsort -real $offsets]
    puts [format "%s: group %s planned %+.0f ps, mean %+.1f ps, %+.1f to %+.1f ps" $stage $group \
      [dict get $schedule $group] [mean $offsets] [lindex $offsets 0] [lindex $offsets end]]
  }
}
estimate_parasitics -placement
report_groups "after the groups"

# A buffer at every port that meets logic, so the neighbour sees one known
# pin
set port_buffers 0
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
puts "ports buffered: $port_buffers"

# Timing repair on the tree, both corners and both modes at once
read_constraints_on_tree
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_backend_timing 6_cts

without_derates
report_groups "after repair"

save_stage 6_cts
