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

# Sinks within a distance of each other form one cluster
proc clusters_of {pins radius} {
  set clusters {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] cx cy members
      if {abs($cx - $x) + abs($cy - $y) <= $radius} {
        lappend members $pin
        set count [llength $members]
        set cx [expr {$cx + ($x - $cx) / $count}]
        set cy [expr {$cy + ($y - $cy) / $count}]
        lset clusters $i [list $cx $cy $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend clusters [list $x $y [list $pin]] }
  }
  return $clusters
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

# Hang a cluster of scheduled sinks on one of the candidate nets behind a
# chain of buffers, so that their mean arrival meets the target. The first
# buffer stands at the tap, so the tree net sees one short load, and the
# last at the cluster, sized for its sinks (a macro clock pin is 25 fF).
# The likeliest taps, lengths and cells are built and timed in turn, the
# guesses scaled by what was timed, and the best one stays.
proc hang_cluster {name cluster candidates target} {
  global hang_cells
  lassign $cluster cx cy pins
  set last_cell [chain_driver $pins]

  set options {}
  foreach net $candidates {
    set point [tap_point $net]
    if {$point eq ""} continue
    lassign $point dx dy at
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$distance > 250.0} continue
    set shortest [expr {max($distance > 60.0 ? 2 : 1, int(ceil($distance / 100.0)) + 1)}]
    set longest [expr {max($shortest + 2, int(ceil(($target - $at) / 30.0)) + 1)}]
    for {set count $shortest} {$count <= $longest} {incr count} {
      dict for {cell delay} $hang_cells {
        lappend options [list $net $at $count $cell $dx $dy [expr {$count * $delay + 0.15 * $distance}]]
      }
    }
  }

  set scale 1.0
  set best ""
  set best_error 1e9
  set last ""
  for {set try 0} {$try < 12 && [llength $options]} {incr try} {
    set ranked {}
    foreach option $options {
      lassign $option net at count cell dx dy delay
      set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
      lappend ranked [list [expr {abs($at + $scale * $delay - $target) + 0.01 * $distance + 0.5 * $count}] $option]
    }
    set option [lindex [lsort -real -index 0 $ranked] 0 1]
    set options [lsearch -all -inline -not -exact $options $option]
    lassign $option net at count cell dx dy delay
    build_chain $name $pins $net $count $cell $last_cell [list $dx $dy] [list $cx $cy]
    set last $option
    set measured [cluster_arrival $pins]
    set error [expr {$measured - $target}]
    set scale [expr {max(0.3, ($measured - $at) / $delay)}]
    if {abs($error) < abs($best_error)} { set best_error $error; set best $option }
    if {abs($error) <= 2.0} break
  }
  lassign $best net at count cell dx dy
  if {$last ne $best} {
    build_chain $name $pins $net $count $cell $last_cell [list $dx $dy] [list $cx $cy]
    set best_error [expr {[cluster_arrival $pins] - $target}]
  }
  return [list $net $count $cell $best_error]
}

# The last cell of a chain, by the load of its sinks; empty where the
# chain's own cell will do
proc chain_driver {pins} {
  set load 0.0
  foreach pin $pins {
    set load [expr {$load + ([[[[db_pin $pin] getInst] getMaster] isBlock] ? 25.0 : 2.0)}]
  }
  expr {$load <= 10 ? "" : $load <= 60 ? "BUFx8_ASAP7_75t_L" : $load <= 110 ? "BUFx16f_ASAP7_75t_L" : "BUFx24_ASAP7_75t_L"}
}

proc cluster_arrival {pins} {
  detailed_placement
  estimate_parasitics -placement
  set values {}
  foreach pin $pins { lappend values [arrival $pin] }
  mean $values
}

# Sinks moved onto a chain of buffers from the tap, spread evenly from the
# tap's driver to the cluster
proc build_chain {name pins tap count cell last_cell from to} {
  set block [ord::get_db_block]
  foreach pin $pins { [db_pin $pin] disconnect }

  # The chain of an earlier try goes first
  set old_nets {}
  for {set i 0} {1} {incr i} {
    set inst [$block findInst ${name}_$i]
    if {$inst eq "NULL"} break
    lappend old_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }

  lassign $from x1 y1
  lassign $to x2 y2
  set net $tap
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {$count == 1 ? 1.0 : double($i) / ($count - 1)}]
    set master [expr {$i == $count - 1 && $last_cell ne "" ? $last_cell : $cell}]
    set inst [new_cell ${name}_$i $master [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    [$inst findITerm A] connect $net
    # A net may not share its buffer's name, or netlist readers refuse it
    set net [new_clock_net ${name}_net_$i]
    [$inst findITerm Y] connect $net
  }
  foreach pin $pins { [db_pin $pin] connect $net }
}

# Nets of the core_clk tree outside the clock gates, the hang chains left out
proc core_tree_nets {} {
  set nets {}
  foreach net [tree_nets [[ord::get_db_block] findNet core_clk]] {
    # The port's own net stays as it is: its driver is the neighbour's
    set driver [net_driver $net]
    if {$driver eq "" || [string match clock_hang* [[$driver getInst] getName]]} continue
    lappend nets $net
  }
  return $nets
}
