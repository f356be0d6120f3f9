# Clock insertion at one corner, nominal, for the integration notes: the
# earliest, mean and latest arrival of each domain's sinks and of each
# scheduled group. A report, not a check; it fails only if it cannot read
# the layout, the parasitics or an arrival.

source scripts/signoff/layout.tcl

run_check clock_insertion {
  set corner $::env(OWN_CORNER)
  set out_dir $::env(OWN_OUT)
  file mkdir $out_dir
  read_corner_libraries $corner
  set block [read_layout $::env(OWN_LAYOUT)]
  read_sdc constraints/func.sdc
  if {$::env(OWN_SPEF) eq ""} { error "no SPEF for $corner" }
  set parasitics [load_parasitics $block $::env(OWN_SPEF)]
  set_propagated_clock [all_clocks]
  unset_timing_derate

  # Scheduled sinks, found as the clock schedule check finds them
  set grouped {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] {
    if {[regexp {^u_(sample|output)_buffer\.} [get_full_name $cell]]} {
      foreach pin [get_pins -of_objects $cell -filter "name == clk"] { dict set grouped [get_full_name $pin] buffer }
    }
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    if {[regexp {^gen_histogram\[\d+\]\.u_histogram\.} [get_full_name $cell]]} {
      foreach pin [get_pins -of_objects $cell -filter "name == wclk || name == rclk"] {
        dict set grouped [get_full_name $pin] histogram
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[string match *carry_copy* [get_full_name $pin]]} { dict set grouped [get_full_name $pin] {decision carry} }
  }
  if {[dict size $grouped] != 56} { error "[dict size $grouped] scheduled clock pins found, 56 expected" }

  # Arrivals by domain, the groups apart
  set sets {}
  foreach clock {core_clk host_clk cfg_clk} {
    set pins [all_registers -clock_pins -clock [get_clocks $clock]]
    if {$clock eq "core_clk"} { lappend pins {*}[get_pins [dict keys $grouped]] }
    foreach pin $pins {
      set name [get_full_name $pin]
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value] || abs($value) > 1e6} { error "sink $name has no clock arrival" }
      set key [expr {[dict exists $grouped $name] ? "group [dict get $grouped $name]" : $clock}]
      dict set sets $key $name $value
    }
  }

  set report [open $out_dir/clock_insertion_$corner.rpt w]
  puts $report "clock arrivals at $corner, nominal, parasitics $parasitics, layout $::env(OWN_LAYOUT)"
  puts $report [format "%-22s %7s %8s %8s %8s" sinks count min_ps mean_ps max_ps]
  dict for {key arrivals} $sets {
    set values [lsort -real [dict values $arrivals]]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set line [format "%-22s %7d %8.1f %8.1f %8.1f" $key [llength $values] [lindex $values 0] \
      [expr {$sum / [llength $values]}] [lindex $values end]]
    puts $report $line
    puts $line
  }
  close $report
  puts "clock_insertion: $corner report in $out_dir/clock_insertion_$corner.rpt"
}
