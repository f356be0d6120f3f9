# Clock arrivals at SS against the insertion window, the skew limit and the
# skew schedule

source scripts/signoff/layout.tcl

set failures {}
proc miss {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

run_check clock_schedule {
  set out_dir $::env(OWN_OUT)
  file mkdir $out_dir
  source $::env(OWN_SCHEDULE)
  read_corner_libraries SS
  set block [read_layout $::env(OWN_LAYOUT)]
  read_sdc constraints/func.sdc
  set parasitics [load_parasitics $block $::env(OWN_SPEF)]
  set_propagated_clock [all_clocks]

  # Arrivals are nominal: the OCV derates of the SDC would stretch the tree by 5%
  unset_timing_derate

  set insertion_low 320.0
  set insertion_high 380.0
  set skew_limit 60.0
  set tolerance 15.0

  # A clock whose port drives its sinks directly has no tree yet
  set tree_cells {}
  foreach clock {core_clk host_clk cfg_clk} {
    set count 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] {
      if {[regexp {^(BUF|CKINV|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} { incr count }
    }
    dict set tree_cells $clock $count
    if {$count == 0} { miss "$clock: no tree, its port drives the sinks directly" }
  }
  puts "layout $::env(OWN_LAYOUT), parasitics $parasitics, tree cells on the ports: $tree_cells"

  # Scheduled groups by query
  set groups {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] {
    if {[regexp {^u_(sample|output)_buffer\.} [get_full_name $cell]]} {
      dict lappend groups buffer [get_pins -of_objects $cell -filter "name == clk"]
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
  set expected {buffer 16 histogram 32 {decision carry} 8}
  dict for {group count} $expected {
    set found [expr {[dict exists $groups $group] ? [llength [dict get $groups $group]] : 0}]
    if {$found != $count} { miss "group $group: $found clock pins found, $count expected" }
  }

  set grouped {}
  dict for {group pins} $groups { foreach pin $pins { dict set grouped [get_full_name $pin] $group } }

  # Rising arrival at every sink of each domain
  set arrival {}
  set domain_of {}
  foreach clock {core_clk host_clk cfg_clk} {
    set pins [all_registers -clock_pins -clock [get_clocks $clock]]
    if {$clock eq "core_clk"} {
      dict for {group members} $groups { lappend pins {*}$members }
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $arrival $name]} continue
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        miss "sink $name has no clock arrival"
        continue
      }
      dict set arrival $name $value
      dict set domain_of $name $clock
    }
  }

  proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / max(1, [llength $values])}]
  }

  set report [open $out_dir/clock_schedule.rpt w]
  puts $report "clock arrivals at SS, nominal, parasitics $parasitics, layout $::env(OWN_LAYOUT)"
  puts $report [format "%-16s %7s %8s %8s %8s %8s" domain sinks min_ps max_ps mean_ps skew_ps]

  # Unscheduled sinks: window for core_clk, skew in every domain
  set core_mean 0.0
  foreach clock {core_clk host_clk cfg_clk} {
    set values {}
    set names {}
    dict for {name clock_of} $domain_of {
      if {$clock_of ne $clock || [dict exists $grouped $name]} continue
      lappend values [dict get $arrival $name]
      lappend names $name
    }
    if {[llength $values] == 0} {
      miss "$clock: no unscheduled sinks with an arrival"
      continue
    }
    lassign [stats $values] count low high mean
    set skew [expr {$high - $low}]
    puts $report [format "%-16s %7d %8.1f %8.1f %8.1f %8.1f" $clock $count $low $high $mean $skew]
    if {$skew > $skew_limit} { miss [format "%s: unscheduled skew %.1f ps, limit %.0f ps" $clock $skew $skew_limit] }
    if {$clock eq "core_clk"} {
      set core_mean $mean
      set outside 0
      set example ""
      foreach name $names value $values {
        if {$value < $insertion_low || $value > $insertion_high} {
          incr outside
          if {$example eq ""} { set example [format "%s at %.1f ps" $name $value] }
        }
      }
      puts [format "core_clk mean insertion %.1f ps over %d unscheduled sinks (%.1f to %.1f ps)" $mean $count $low $high]
      if {$outside} {
        miss [format "core_clk: %d of %d unscheduled sinks outside %.0f to %.0f ps, such as %s" \
          $outside $count $insertion_low $insertion_high $example]
      }
    }
  }

  # Groups against their schedule, from the mean of the unscheduled core_clk sinks
  puts $report ""
  puts $report [format "%-16s %7s %9s %9s %9s %9s" group sinks planned measured worst_off limit]
  dict for {group planned} $schedule {
    if {![dict exists $groups $group]} continue
    set values {}
    set worst 0.0
    set worst_name ""
    foreach pin [dict get $groups $group] {
      set name [get_full_name $pin]
      if {![dict exists $arrival $name]} continue
      set value [dict get $arrival $name]
      lappend values $value
      set off [expr {$value - $core_mean - $planned}]
      if {abs($off) >= abs($worst)} { set worst $off; set worst_name $name }
    }
    if {[llength $values] == 0} continue
    lassign [stats $values] count low high mean
    set measured [expr {$mean - $core_mean}]
    puts $report [format "%-16s %7d %+9.1f %+9.1f %+9.1f %9.0f" $group $count $planned $measured $worst $tolerance]
    puts [format "group %s: planned %+.0f ps, measured %+.1f ps, worst sink %+.1f ps off" $group $planned $measured $worst]
    if {abs($worst) > $tolerance} {
      miss [format "group %s: %s is %+.1f ps off its scheduled arrival, tolerance %.0f ps" $group $worst_name $worst $tolerance]
    }
    if {abs($measured) > 80.0} { miss [format "group %s: measured offset %+.1f ps beyond 80 ps" $group $measured] }
  }
  close $report

  verdict clock_schedule [expr {[llength $failures] == 0}] \
    [expr {[llength $failures] ? "[llength $failures] misses, see $out_dir/clock_schedule.rpt" : [format "mean core_clk insertion %.1f ps, every limit and group met" $core_mean]}]
}
