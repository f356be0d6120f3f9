# Clock trim on the extracted wires of the finished database. Every sink of
# the scheduled groups is held to a window around its schedule, and the
# registers behind the histogram gates to one around the core_clk mean, in
# rounds that move only what lies outside and end when nothing does.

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

# A third of the specification's 15 ps, so that the ECO's routing behind
# this stage keeps every sink well inside the limit
set window 5.0
set rounds 6
set leaf_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set chain_cell BUFx4f_ASAP7_75t_L
# No step may take a clock net within 6 ps of the constraints' transition
# limit. Sign-off's extraction read the slowest clock nets of run final7 up
# to 4.3 ps slower than the flow's, and the hold ECO reroutes some nets.
set slew_target [expr {[clock_slew_limit] - 6.0}]

set groups [scheduled_groups]
set grouped {}
dict for {group pins} $groups { foreach pin $pins { dict set grouped [get_full_name $pin] $group } }
set histogram [group_prefix histogram]

# Shorts left by the router only warn here; the route's violation count
# judges them. The extraction reaches the timer through the SPEF.
proc extract {} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $build_dir/9_clock_trim.spef
  read_spef $build_dir/9_clock_trim.spef
}

# Registers behind each return buffer, by the name of its delay chain
proc returns {} {
  set found {}
  foreach return [return_buffers] {
    dict set found [$return getName]_delay [registers_behind [[$return findITerm Y] getNet]]
  }
  return $found
}

# Flavour steps on a delay chain, one cell at a time, while a step brings
# the mean arrival at PINS nearer to WANT. The wires stay as routed, so the
# timer's answer is exact. Returns the miss left.
proc flavour_chain {name pins want} {
  global block
  set miss [expr {[timed_mean $pins] - $want}]
  set cells {}
  for {set i 0} {[$block findInst ${name}_$i] ne "NULL"} {incr i} { lappend cells [$block findInst ${name}_$i] }
  for {set step 0} {$step < 2 * [llength $cells] && abs($miss) > 1.0} {incr step} {
    set best ""
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      foreach vt {R L SL} {
        if {[string match *_$vt $master]} continue
        swap_flavour $inst $vt
        set trial [expr {[timed_mean $pins] - $want}]
        if {abs($trial) < abs($miss) - 0.3 && [driven_slew $inst] <= $::slew_target} {
          set miss $trial
          set best [list $inst $vt]
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
    if {$best eq ""} break
    swap_flavour {*}$best
  }
  return $miss
}

# A leaf in the flavour, and if asked the size, whose sinks come nearest
# to their schedule within the slew target; a new size costs 1.5 ps in the
# choice, since the cell then moves and its nets are routed again
proc trim_leaf {inst pins error sizes} {
  global leaf_sizes
  set master [[$inst getMaster] getName]
  regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size flavour
  set want [expr {[timed_mean $pins] - $error}]
  set best [list [expr {[driven_slew $inst] <= $::slew_target ? abs($error) : 1e9}] $master]
  foreach other [expr {$sizes ? $leaf_sizes : [list $size]}] {
    foreach vt {R L SL} {
      set candidate ${other}_ASAP7_75t_$vt
      if {$candidate eq $master} continue
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      if {[driven_slew $inst] > $::slew_target} continue
      set miss [expr {abs([timed_mean $pins] - $want) + ($other ne $size ? 1.5 : 0.0)}]
      if {$miss < [lindex $best 0]} { set best [list $miss $candidate] }
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  return [expr {[lindex $best 1] ne $master && ![string match ${size}_* [lindex $best 1]]}]
}

# Sinks and gate registers outside the window, as the timer reads them now
proc outside {stage} {
  global groups window
  lassign [group_errors] core_mean errors
  set count 0
  dict for {name error} $errors { if {abs($error) > $window} { incr count } }
  dict for {name registers} [returns] {
    if {abs([timed_mean $registers] - $core_mean) > $window} { incr count }
  }
  report_groups $stage
  return $count
}

# One round. Flavour steps go first, on the routed wires: group roots to
# the middle of their sinks' spread, the gates' return delays, then every
# leaf that is still outside. What they leave outside is taken by longer
# or shorter chains and by other leaf sizes, which are routed afterwards.
proc trim_round {structural} {
  global groups schedule window chain_cell block
  set moved 0
  set changed {}
  lassign [group_errors] core_mean errors
  dict for {group pins} $groups {
    set values [lsort -real [lmap pin $pins { dict get $errors [get_full_name $pin] }]]
    set center [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
    if {abs($center) <= $window / 2.0 || [lsearch -exact $::shifted_roots $group] >= 0} continue
    set prefix [group_prefix $group]
    set now [timed_mean $pins]
    set miss [flavour_chain ${prefix}_delay $pins [expr {$now - $center}]]
    incr moved
    if {$structural && abs($miss) > $window / 2.0} {
      lappend changed {*}[resize_chain ${prefix}_delay [[$block findInst ${prefix}_root] findITerm A] $miss]
    }
  }

  lassign [group_errors] core_mean errors
  dict for {name registers} [returns] {
    set error [expr {[timed_mean $registers] - $core_mean}]
    if {abs($error) <= $window} continue
    set miss [flavour_chain $name $registers $core_mean]
    incr moved
    if {$structural && abs($miss) > $window / 2.0} {
      set return [$block findInst [string range $name 0 end-6]]
      lappend changed {*}[resize_chain $name [$return findITerm A] $miss]
    }
  }

  lassign [group_errors] core_mean errors
  dict for {group pins} $groups {
    foreach inst [leaf_cells $pins] {
      set sinks {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [get_pins [$iterm getName]] }
      }
      set values [lmap pin $sinks { dict get $errors [get_full_name $pin] }]
      if {[tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]] <= $window} continue
      $inst setDoNotTouch 0
      set before [timed_mean $sinks]
      set chain [$inst getName]_delay
      if {[llength [delay_chain_cells $chain]]} {
        flavour_chain $chain $sinks [expr {$before - [mean $values]}]
      }
      if {[trim_leaf $inst $sinks [expr {[mean $values] + [timed_mean $sinks] - $before}] $structural]} {
        lappend changed $inst
      }
      incr moved

      # A leaf that no size or flavour within the slew target makes late
      # enough gets a delay chain ahead of it (the far output buffer
      # macros, whose routed wires are faster than their estimates)
      set miss [expr {[mean $values] + [timed_mean $sinks] - $before}]
      if {$structural && abs($miss) > $window / 2.0 && ($miss < 0 || [llength [delay_chain_cells $chain]])} {
        lappend changed {*}[resize_chain $chain [$inst findITerm A] $miss]
      }
    }
  }
  list $moved $changed
}

# The cell one level above a group's leaves, past each leaf's own delay
# chain, with the group's sinks below it. Only cells whose loads are all
# leaves of the group count, so no other sink moves with them.
proc upstream_cells {pins} {
  global block
  set leaves [leaf_cells $pins]
  set below {}
  foreach pin $pins {
    set leaf [[net_driver [[db_pin $pin] getNet]] getInst]
    set input [$leaf findITerm A]
    if {[$block findInst [$leaf getName]_delay_0] ne "NULL"} {
      set input [[$block findInst [$leaf getName]_delay_0] findITerm A]
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq ""} continue
    dict lappend below [[$driver getInst] getName] $pin
  }
  set found {}
  dict for {name sinks} $below {
    set inst [$block findInst $name]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
    set alone 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $leaves [$iterm getInst]] < 0
          && ![string match *_delay_0 [[$iterm getInst] getName]]} { set alone 0 }
    }
    if {$alone} { dict set found $name $sinks }
  }
  return $found
}

# Sinks that sit outside the window all on one side under one cell above
# their leaves (a gate's branch whose delay chain was fitted on placement
# estimates, or a tree buffer far from its leaves): that cell's chain is
# flavoured or resized, then the cell itself, toward the middle
set shifted_roots {}
proc trim_upstream {} {
  global groups window block
  set changed {}
  set late {}
  lassign [group_errors] core_mean errors
  dict for {group pins} $groups {
    dict for {name sinks} [upstream_cells $pins] {
      set values [lsort -real [lmap pin $sinks { dict get $errors [get_full_name $pin] }]]
      set low [lindex $values 0]
      set high [lindex $values end]
      if {!($low > $window || $high < -$window)} continue
      set inst [$block findInst $name]
      $inst setDoNotTouch 0
      set error [expr {($low + $high) / 2.0}]
      set before [timed_mean $sinks]
      set chain ${name}_delay
      if {[llength [delay_chain_cells $chain]]} {
        flavour_chain $chain $sinks [expr {$before - $error}]
      }
      set miss [expr {$error + [timed_mean $sinks] - $before}]
      set resized 0
      if {abs($miss) > $window / 2.0 && ($miss < 0 || [llength [delay_chain_cells $chain]])} {
        lappend changed {*}[resize_chain $chain [$inst findITerm A] $miss]
        set miss 0.0
        set resized 1
      }
      if {abs($miss) > $window / 2.0 && [trim_leaf $inst $sinks $miss 1]} { lappend changed $inst }
      puts [format "9_clock_trim: %s above %d sinks of group %s, %+.1f to %+.1f ps off" $name [llength $sinks] $group $low $high]

      # Sinks that stay late whatever the cell above them: the group's root
      # chain loses a cell, and the leaf rounds then delay the other sinks
      set after [expr {$low + [timed_mean $sinks] - $before}]
      if {!$resized && $after > $window && ![dict exists $late $group]} { dict set late $group $after }
    }
  }
  dict for {group after} $late {
    if {[lsearch -exact $::shifted_roots $group] >= 0} continue
    set prefix [group_prefix $group]
    lappend changed {*}[resize_chain ${prefix}_delay [[$block findInst ${prefix}_root] findITerm A] $after 1]
    lappend ::shifted_roots $group
  }
  return $changed
}

# A chain a whole cell longer or shorter for each unit of its cells' mean
# delay that the flavour steps could not take. The chain is built anew at
# its input pin, so it is placed and routed again.
proc resize_chain {name sink_iterm miss {whole 0}} {
  global block chain_cell
  set cells [delay_chain_cells $name]
  set sink_pin [get_pins [[$sink_iterm getInst] getName]/[[$sink_iterm getMTerm] getName]]
  set unit 15.0
  if {[llength $cells]} {
    set source_net [[[$block findInst ${name}_0] findITerm A] getNet]
    set unit [expr {max(5.0, ([arrival $sink_pin] - [arrival [get_pins ${name}_0/A]]) / [llength $cells])}]
  } else {
    set source_net [$sink_iterm getNet]
  }
  set count [expr {int(round(-$miss / $unit))}]
  if {$count == 0 && $whole} { set count [expr {$miss > 0 ? -1 : 1}] }
  if {$count == 0} { return {} }
  if {$count > 0} {
    set cells [concat $cells [lrepeat $count $chain_cell]]
  } else {
    set cells [lrange $cells 0 end-[expr {-$count}]]
  }
  set_delay_chain $name $source_net $sink_iterm $cells
  puts [format "%s: %d cells, %+d for %+.1f ps" $name [llength $cells] $count $miss]
  set insts {}
  for {set i 0} {[$block findInst ${name}_$i] ne "NULL"} {incr i} { lappend insts [$block findInst ${name}_$i] }
  return $insts
}

# Fillers out for room once a round changes cells; decap cells stay where
# the router saw them
set room 0
proc make_room {} {
  global block room
  if {$room} return
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  set room 1
}

# Only new and resized cells move in legalization, with the standard cells
# right beside them that drive no clock. Without those neighbours a leaf
# sized up to BUFx24 found no free place nearer than 47.6 um (run s2), which
# took its sinks 30 ps off their schedule. Incremental routing takes the
# neighbours' nets along.
set neighbour_reach {3.0 0.54}
proc place_changed {changed} {
  global block neighbour_reach
  lassign $neighbour_reach reach_x reach_y
  set windows {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - [um $reach_x]}] [expr {[$box yMin] - [um $reach_y]}] \
      [expr {[$box xMax] + [um $reach_x]}] [expr {[$box yMax] + [um $reach_y]}]]
  }
  set held {}
  set freed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    set near 0
    if {![$master isBlock] && ![$inst isDoNotTouch]} {
      foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { set near 1; break }
      }
    }
    if {$near} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set near 0 }
      }
    }
    if {$near} { lappend freed $inst; continue }
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
  foreach inst $changed { $inst setPlacementStatus PLACED }
  puts "place_changed: [llength $changed] cells, [llength $freed] neighbours free to move"
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Nets of two pins or more without wires. A chain that loses a cell places
# nothing new, but the incremental session still removes the wires of the
# nets whose pins changed (run final15b: two open histogram branch nets).
proc unwired_nets {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

extract
read_constraints_on_tree
report_backend_timing 9_clock_trim_before
without_derates
unset_dont_touch [get_cells -quiet clock_group_*]

# Clock nets over the slew target on the extracted wires, sized up and
# routed again before the rounds, which then fit the delays around them
set resized [repair_clock_slew "routed tree slew" $slew_target 1]
if {[llength $resized]} {
  make_room
  global_route -start_incremental
  place_changed $resized
  global_route -end_incremental
  route_until_clean 9_clock_trim $reports/9_clock_trim_drc.rpt
  extract
}

# Rounds: flavour steps alone first, which need no routing; what they
# leave outside goes to a routed round
set left [outside 9_clock_trim_before]
for {set round 1} {$round <= $rounds && $left} {incr round} {
  lassign [trim_round 0] moved changed
  set left [outside 9_clock_trim_round_${round}_flavours]
  puts "9_clock_trim: round $round, $moved moves by flavour, $left outside the window"
  if {!$left} break
  make_room
  global_route -start_incremental
  lassign [trim_round 1] moved changed
  if {[llength $changed]} { place_changed $changed }
  global_route -end_incremental
  if {[llength $changed] || [unwired_nets]} {
    route_until_clean 9_clock_trim $reports/9_clock_trim_drc.rpt
    extract
  }
  set left [outside 9_clock_trim_round_$round]
  puts "9_clock_trim: round $round, $moved moves, [llength $changed] cells placed and routed, $left outside the window"
  if {!$moved} break
}

# What the rounds leave outside is trimmed a level above the leaves, and
# the rounds run again after each such step
for {set round 1} {$round <= $rounds && $left} {incr round} {
  make_room
  global_route -start_incremental
  set changed [trim_upstream]
  if {[llength $changed]} { place_changed $changed }
  global_route -end_incremental
  if {[llength $changed] || [unwired_nets]} {
    route_until_clean 9_clock_trim $reports/9_clock_trim_drc.rpt
    extract
  }
  set left [outside 9_clock_trim_upstream_$round]
  if {!$left} break
  lassign [trim_round 0] moved changed
  set left [outside 9_clock_trim_upstream_${round}_flavours]
  if {!$left} break
  make_room
  global_route -start_incremental
  lassign [trim_round 1] moved changed
  if {[llength $changed]} { place_changed $changed }
  global_route -end_incremental
  if {[llength $changed] || [unwired_nets]} {
    route_until_clean 9_clock_trim $reports/9_clock_trim_drc.rpt
    extract
  }
  set left [outside 9_clock_trim_upstream_${round}_leaves]
  puts "9_clock_trim: upstream round $round, $moved leaf moves, $left outside the window"
}
if {$left} { puts "9_clock_trim: $left sinks or gate registers still outside the window after the rounds" }

if {$room} {
  filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
}
set_dont_touch [get_cells clock_group_*]
save_stage 9_clock_trim

read_constraints_on_tree
report_backend_timing 9_clock_trim
