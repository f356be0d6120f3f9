# Scan chains stitched by location, each within one clock domain

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# Chains per domain in proportion to its flops, at least one each
proc chain_counts {domains total} {
  set flops 0
  dict for {clock members} $domains { incr flops [llength $members] }
  set counts {}
  set left $total
  set names [lsort [dict keys $domains]]
  foreach clock $names { dict set counts $clock 1; incr left -1 }
  while {$left > 0} {
    set best ""
    set best_length 0
    foreach clock $names {
      set length [expr {double([llength [dict get $domains $clock]]) / [dict get $counts $clock]}]
      if {$length > $best_length} { set best $clock; set best_length $length }
    }
    dict incr counts $best
    incr left -1
  }
  return $counts
}

# Removes the drivers of a net that nothing reads any more, backwards
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set next [$iterm getNet] }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]

  # Scan flops by the clock port that reaches them
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} { error "no clock port found behind [$inst getName]/CLK" }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
  }
  set counts [chain_counts $domains $chain_count]

  # Strips across the block's width, each snaking up and down its own columns
  set chains {}
  foreach clock [lsort [dict keys $domains]] {
    set members [lsort -integer -index 1 [dict get $domains $clock]]
    set count [dict get $counts $clock]
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    for {set index 0} {$index < $count} {incr index} {
      set strip [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      set columns [expr {max(1, int(sqrt([llength $strip] / 200.0)))}]
      set column_size [expr {int(ceil(double([llength $strip]) / $columns))}]
      set ordered {}
      for {set column 0} {$column < $columns} {incr column} {
        set part [lsort -integer -index 2 [lrange $strip [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]]
        if {$column % 2} { set part [lreverse $part] }
        lappend ordered {*}$part
      }
      lappend chains [list $clock [lmap member $ordered { lindex $member 0 }]]
    }
  }

  # A chain ends on a register that launches no crossing and is no
  # synchronizer stage, so that scan_out carries only its own domain: the
  # register nearest the chain's end that the settings allow for its clock
  # moves to the end
  global scan_chain_ends
  set fixed {}
  foreach chain $chains {
    lassign $chain clock insts
    set last [expr {[llength $insts] - 1}]
    while {$last >= 0} {
      set name [string map {\\ ""} [[lindex $insts $last] getName]]
      if {![string match *_stage* $name] && [regexp [dict get $scan_chain_ends $clock] $name]} break
      incr last -1
    }
    if {$last < 0} { error "no register of the $clock chain may end it" }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]
    lappend fixed [list $clock $insts]
  }

  # Stitch: scan_in[k] to the first SI, QN to the next SI, last QN to scan_out[k]
  set index 0
  set report {}
  foreach chain $fixed {
    lassign $chain clock insts
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    if {$in_net eq "NULL" || $out_bterm eq "NULL"} { error "scan port $index missing" }
    set previous $in_net
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low until stitching: that port buffer and its tie go
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      remove_dead_drivers $old_net
    }
    $out_bterm connect $previous
    lappend report [list $index $clock [llength $insts] [[lindex $insts end] getName]]
    incr index
  }
  return $report
}
