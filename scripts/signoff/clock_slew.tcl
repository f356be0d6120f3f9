# Slew at every pin of the clock trees, at one corner and mode

source scripts/signoff/layout.tcl

run_check clock_slew {
  set corner $::env(OWN_CORNER)
  set mode $::env(OWN_MODE)
  set limit $::env(OWN_SLEW_LIMIT)
  read_corner_libraries $corner
  set block [read_layout $::env(OWN_LAYOUT)]
  read_sdc $::env(OWN_SDC)
  set parasitics [load_parasitics $block $::env(OWN_SPEF)]
  set_propagated_clock [all_clocks]

  # Clock network from the ports: through buffers, inverters and clock gates
  # to the clock pins of registers and macros
  set sinks {}
  foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "name =~ *clk"] { dict set sinks [get_full_name $pin] 1 }
  }
  set tree {}
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend frontier [get_nets -of_objects $source] }
  }
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_name [get_full_name $pin]
      dict set tree $pin_name $pin
      if {[get_property $pin direction] ne "input" || [dict exists $sinks $pin_name]} continue
      foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        dict set tree [get_full_name $out] $out
        set next [get_nets -quiet -of_objects $out]
        if {$next ne ""} { lappend frontier $next }
      }
    }
  }
  if {[dict size $tree] == 0} { error "no clock network found from the clock sources" }

  set over 0
  set worst 0.0
  set worst_pin ""
  dict for {name pin} $tree {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no slew at $name" }
    if {$slew > $worst} { set worst $slew; set worst_pin $name }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} { puts [format "over: %s %.1f ps" $name $slew] }
    }
  }
  puts [format "%s %s: %d clock-tree pins, worst %.1f ps at %s, parasitics %s" \
    $mode $corner [dict size $tree] $worst $worst_pin $parasitics]
  verdict clock_slew/$mode/$corner [expr {$over == 0}] \
    [format "%d of %d pins over %.1f ps, worst %.1f ps" $over [dict size $tree] $limit $worst]
}
