# Clock trunk, scheduled groups and their arrivals

# Sinks of the scheduled groups, by query, as the skew schedule names them
proc scheduled_groups {} {
  set groups {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] {
    if {[regexp {^u_(sample|output)_buffer\.} [get_full_name $cell]]} {
      dict lappend groups buffer {*}[get_pins -of_objects $cell -filter "name == clk"]
    }
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    if {[regexp {^gen_histogram\[\d+\]\.u_histogram\.} [get_full_name $cell]]} {
      dict lappend groups histogram {*}[get_pins -of_objects $cell -filter "name == wclk || name == rclk"]
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[string match *carry_copy* [get_full_name $pin]]} { dict lappend groups {decision carry} $pin }
  }
  return $groups
}

proc db_pin {pin} { sta::sta_to_db_pin $pin }

proc pin_location {pin} {
  set iterm [db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [micron $x] [micron $y]
}

# Clock arrivals are judged nominal, as the schedule is written. Arrivals
# are the latest over every scene, so the derates go in both modes, and
# come back from the shared environment.
proc without_derates {} {
  foreach mode {shift func} {
    set_mode $mode
    unset_timing_derate
  }
}

proc with_derates {} {
  foreach mode {shift func} {
    set_mode $mode
    source constraints/environment.sdc
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Arrivals of the unscheduled register sinks of one clock
proc unscheduled_arrivals {clock grouped} {
  set values {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[dict exists $grouped [get_full_name $pin]]} continue
    set value [arrival $pin]
    if {$value ne ""} { lappend values $value }
  }
  return $values
}

proc new_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Nets of a clock tree below a net, through buffers and inverters only, each
# with its driver's output
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Where a net is driven, in microns, and the arrival there: its driver's
# output, or the pin of the block for a port
proc tap_point {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    set at [driver_arrival $net]
    if {$at eq ""} { return "" }
    lassign [[$driver getInst] getLocation] x y
    return [list [micron $x] [micron $y] $at]
  }
  foreach bterm [$net getBTerms] {
    set at [arrival [get_ports [$bterm getName]]]
    if {$at eq ""} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [micron [$box xMin]] [micron [$box yMin]] $at]
  }
  return ""
}

proc driver_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} { return "" }
  arrival [get_pins [$driver getName]]
}

proc cluster_arrival {pins} {
  detailed_placement
  estimate_parasitics -placement
  set values {}
  foreach pin $pins { lappend values [arrival $pin] }
  mean $values
}

# Group trees. Each scheduled group hangs on one net of the core_clk trunk:
# a root delay, a root buffer, and below it a balanced tree of its own, with
# a leaf cell for each sink or register file.
proc group_prefix {group} {
  return clock_group_[string map {" " _} $group]
}

# Cells of a delay chain, NAME_0 onward, from a net to one input pin. The
# chain of an earlier call goes first, and the cells stand at the pin's
# cell, so their wires are short and the estimates hold for them.
proc set_delay_chain {name source_net sink_iterm cells} {
  set block [ord::get_db_block]
  $sink_iterm disconnect
  for {set i 0} {[$block findInst ${name}_$i] ne "NULL"} {incr i} {
    set inst [$block findInst ${name}_$i]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  for {set i 0} {[$block findNet ${name}_net_$i] ne "NULL"} {incr i} {
    odb::dbNet_destroy [$block findNet ${name}_net_$i]
  }
  lassign [[$sink_iterm getInst] getLocation] x y
  set net $source_net
  set i 0
  foreach cell $cells {
    set inst [new_cell ${name}_$i $cell [micron $x] [micron $y]]
    [$inst findITerm A] connect $net
    set net [new_clock_net ${name}_net_$i]
    [$inst findITerm Y] connect $net
    incr i
  }
  $sink_iterm connect $net
}

proc delay_chain_cells {name} {
  set block [ord::get_db_block]
  set cells {}
  for {set i 0} {[$block findInst ${name}_$i] ne "NULL"} {incr i} {
    lappend cells [[[$block findInst ${name}_$i] getMaster] getName]
  }
  return $cells
}

# Set a delay chain so that the mean arrival at PINS meets the target. The
# delay of each cell is timed in place, a mix of two cells then comes
# nearest, and two corrections take up what the mix missed. Returns the
# error left, in ps.
proc fit_delay_chain {name source_net sink_iterm pins target} {
  global delay_cells
  set_delay_chain $name $source_net $sink_iterm {}
  set base [cluster_arrival $pins]
  set unit {}
  foreach cell $delay_cells {
    set_delay_chain $name $source_net $sink_iterm [lrepeat 4 $cell]
    dict set unit $cell [expr {([cluster_arrival $pins] - $base) / 4.0}]
  }
  set cells {}
  set_delay_chain $name $source_net $sink_iterm $cells
  set error [expr {$base - $target}]
  for {set try 0} {$try < 3 && abs($error) > 1.0} {incr try} {
    set want [expr {$target - $base}]
    set best ""
    set best_miss 1e9
    foreach first $delay_cells {
      foreach second $delay_cells {
        for {set m 0} {$m <= 16} {incr m} {
          for {set n 0} {$m + $n <= 16} {incr n} {
            set miss [expr {abs($m * [dict get $unit $first] + $n * [dict get $unit $second] - $want) + 0.3 * ($m + $n)}]
            if {$miss < $best_miss} {
              set best_miss $miss
              set best [concat [lrepeat $m $first] [lrepeat $n $second]]
            }
          }
        }
      }
    }
    set cells $best
    set_delay_chain $name $source_net $sink_iterm $cells
    set error [expr {[cluster_arrival $pins] - $target}]
    # Scale the unit delays by what the chain gave against the mix
    set planned 0.0
    foreach cell $cells { set planned [expr {$planned + [dict get $unit $cell]}] }
    if {$planned > 1.0} {
      set scale [expr {($target + $error - $base) / $planned}]
      dict for {cell delay} $unit { dict set unit $cell [expr {$delay * $scale}] }
    }
  }
  return $error
}

# A group's root: the root buffer at a point, fed through its delay chain
# from the tap net, driving the group's own net
proc build_group_root {prefix tap_net x y} {
  global group_cells
  set root [new_cell ${prefix}_root [lindex $group_cells 0] $x $y]
  set net [new_clock_net ${prefix}_net]
  [$root findITerm Y] connect $net
  set_delay_chain ${prefix}_delay $tap_net [$root findITerm A] {}
  return $net
}

# Balanced tree from a group net to the loads on it
proc group_tree {net args} {
  global group_cells group_skew
  detailed_placement
  clock_tree_synthesis -clk_nets [$net getName] -root_buf [lindex $group_cells 0] \
    -buf_list $group_cells -max_skew $group_skew -no_gate_clones {*}$args
  set_propagated_clock [all_clocks]
}

# Return buffer, branch buffer and output net of a histogram gate
proc gate_parts {prefix index} {
  set block [ord::get_db_block]
  list [$block findInst ${prefix}_gate_${index}_return] [$block findInst ${prefix}_gate_${index}_branch] \
    [$block findNet ${prefix}_gate_${index}_out]
}

# Return buffers: registers held back to the core_clk mean behind a delay
# chain, those of the histogram gates and the host_clk and cfg_clk roots
proc return_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_.*_return$} [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc registers_behind {net} {
  set pins {}
  foreach below [tree_nets $net] {
    foreach iterm [$below getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock]} { lappend pins [get_pins [$iterm getName]] }
    }
  }
  return $pins
}

# The unscheduled core_clk mean, and the offset of every scheduled sink
# from its schedule
proc group_errors {} {
  global groups schedule grouped
  set core_mean [mean [unscheduled_arrivals core_clk $grouped]]
  set errors {}
  dict for {group pins} $groups {
    set target [expr {$core_mean + [dict get $schedule $group]}]
    foreach pin $pins { dict set errors [get_full_name $pin] [expr {[arrival $pin] - $target}] }
  }
  list $core_mean $errors
}

proc report_groups {stage} {
  global groups schedule grouped block
  set values [lsort -real [unscheduled_arrivals core_clk $grouped]]
  lassign [group_errors] core_mean errors
  puts [format "%s: core_clk unscheduled mean %.1f ps, %.1f to %.1f ps" $stage $core_mean [lindex $values 0] [lindex $values end]]
  dict for {group pins} $groups {
    set offsets {}
    set worst 0.0
    foreach pin $pins {
      set error [dict get $errors [get_full_name $pin]]
      lappend offsets [expr {$error + [dict get $schedule $group]}]
      if {abs($error) > abs($worst)} { set worst $error }
    }
    set offsets [lsort -real $offsets]
    puts [format "%s: group %s planned %+.0f ps, mean %+.1f ps, %+.1f to %+.1f ps, worst sink %+.1f ps off" $stage $group \
      [dict get $schedule $group] [mean $offsets] [lindex $offsets 0] [lindex $offsets end] $worst]
  }
  foreach return [return_buffers] {
    set registers [registers_behind [[$return findITerm Y] getNet]]
    puts [format "%s: %s, %d registers %+.1f ps from the mean" $stage [$return getName] [llength $registers] \
      [expr {[timed_mean $registers] - $core_mean}]]
  }
}

# Mean arrival as the timer has it, without placing or estimating anew
proc timed_mean {pins} {
  mean [lmap pin $pins { arrival $pin }]
}

# Nets of the trunk from its start down to the taps of the parts, through
# the buffers that the tree builder put on it
proc trunk_nets {start} {
  set found {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    if {[string match clock_tap_net_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clock_group_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return $found
}

# One leaf buffer for each cell among the loads, at its pins, fed from a net
proc build_leaves {prefix net pins cell} {
  set by_cell {}
  foreach pin $pins { dict lappend by_cell [[[db_pin $pin] getInst] getName] $pin }
  set index 0
  dict for {name members} $by_cell {
    set x 0.0
    set y 0.0
    foreach pin $members {
      lassign [pin_location $pin] px py
      set x [expr {$x + $px / [llength $members]}]
      set y [expr {$y + $py / [llength $members]}]
    }
    set leaf [new_cell ${prefix}_leaf_$index $cell $x $y]
    [$leaf findITerm A] connect $net
    set leaf_net [new_clock_net ${prefix}_leaf_net_$index]
    [$leaf findITerm Y] connect $leaf_net
    foreach pin $members {
      [db_pin $pin] disconnect
      [db_pin $pin] connect $leaf_net
    }
    incr index
  }
}

# Cells that drive the sinks of a group
proc leaf_cells {pins} {
  set cells {}
  foreach pin $pins {
    set driver [net_driver [[db_pin $pin] getNet]]
    if {$driver ne "" && [lsearch -exact $cells [$driver getInst]] < 0} { lappend cells [$driver getInst] }
  }
  return $cells
}

proc swap_flavour {inst vt} {
  $inst swapMaster [[ord::get_db] findMaster [regsub {_(R|L|SL)$} [[$inst getMaster] getName] _$vt]]
}

# Clock-path transition limit of the functional constraints, in ps
proc clock_slew_limit {} {
  set file [open constraints/func.sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+-clock_path} $text -> limit]} {
    error "constraints/func.sdc sets no clock-path transition limit"
  }
  return $limit
}

# Largest slew on the net that a cell drives, its own output included
proc driven_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach member [[$iterm getNet] getITerms] {
      set slew [get_property [get_pins [$member getName]] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# Clock buffers that drive a slew over the target, one size up in their
# own flavour until they meet it or reach the largest size
set clock_buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
proc repair_clock_slew {stage target repeaters} {
  global clock_buffer_sizes
  set resized 0
  set changed {}
  set left {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    if {[driven_slew $inst] <= $target} continue
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    lappend changed $inst
    foreach bigger [lrange $clock_buffer_sizes [expr {[lsearch $clock_buffer_sizes $size] + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster ${bigger}_ASAP7_75t_$flavour]
      incr resized
      if {[driven_slew $inst] <= $target} break
    }
    $inst setDoNotTouch $touch

    # A wire too long for the largest size gets a repeater of that size
    # halfway to the centre of its loads, once its wires are extracted
    if {$repeaters && [driven_slew $inst] > $target} {
      set name [$inst getName]_repeater
      for {set i 1} {[[ord::get_db_block] findInst $name] ne "NULL"} {incr i} { set name [$inst getName]_repeater_$i }
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { get_pins [$iterm getName] } else continue }]
      lassign [pin_location [get_pins [$driver getName]]] x1 y1
      set x2 0.0
      set y2 0.0
      foreach pin $loads {
        lassign [pin_location $pin] px py
        set x2 [expr {$x2 + $px / [llength $loads]}]
        set y2 [expr {$y2 + $py / [llength $loads]}]
      }
      insert_buffer -net [$net getName] -buffer_cell [lindex $clock_buffer_sizes end]_ASAP7_75t_$flavour \
        -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] -buffer_name $name -net_name ${name}_net
      set repeater [[net_driver [[db_pin [lindex $loads 0]] getNet]] getInst]
      [[$repeater findITerm Y] getNet] setSigType CLOCK
      $repeater setDoNotTouch $touch
      lappend changed $repeater
    }
    if {[driven_slew $inst] > $target} { lappend left [$inst getName] }
  }
  puts [format "%s: %d clock buffer sizes up for a %.0f ps slew target, %d still over%s" $stage $resized $target \
    [llength $left] [expr {[llength $left] ? ": [lrange $left 0 9]" : ""}]]
  return $changed
}

