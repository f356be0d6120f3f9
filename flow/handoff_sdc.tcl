# Self-contained SDC of one mode at one corner

namespace eval handoff_sdc {
  variable text {}
  variable delays {}
  variable notes {}
  variable means {}
  variable unlatched {}
  variable corner
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_groups set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis set_disable_timing
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_driving_cell set_input_transition set_load set_timing_derate
    set_max_transition set_max_capacitance set_max_fanout
  }
  variable getters {Port get_ports Pin get_pins Instance get_cells Clock get_clocks LibertyCell get_lib_cells Net get_nets}
}

proc handoff_sdc::note {text} {
  variable notes
  lappend notes $text
}

# Comments gathered since the last constraint, each run of blank lines as one
proc handoff_sdc::flush_notes {} {
  variable notes
  variable text
  set blank 0
  foreach note $notes {
    if {[string trim $note] eq ""} {
      set blank 1
      continue
    }
    if {$blank} { lappend text "" }
    lappend text "#$note"
    set blank 0
  }
  if {$blank} { lappend text "" }
  set notes {}
}

proc handoff_sdc::object_type {value} {
  if {![llength $value]} { return "" }
  set types {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} { return "" }
    dict set types $type 1
  }
  if {[dict size $types] != 1} { error "mixed object types [dict keys $types] in one argument" }
  return [lindex [dict keys $types] 0]
}

proc handoff_sdc::names {type value} {
  set names {}
  foreach item $value {
    switch $type {
      Clock { lappend names [get_name $item] }
      LibertyCell { lappend names "*/[get_name $item]" }
      default { lappend names [get_full_name $item] }
    }
  }
  lsort -unique -dictionary $names
}

# An object list as the command that finds it again by name
proc handoff_sdc::render {value} {
  variable getters
  set type [object_type $value]
  if {$type eq ""} { return [list $value] }
  set names [names $type $value]
  if {$type eq "Port"} {
    foreach query {all_inputs all_outputs} {
      if {$names eq [names Port [$query]]} { return "\[$query\]" }
    }
  }
  set getter [dict get $getters $type]
  set words [lmap name $names { expr {[regexp {[\s{}\\"]} $name] ? [list $name] : $name} }]
  if {[llength $words] == 1 && [regexp {^[\w./*]+$} [lindex $words 0]]} { return "\[$getter [lindex $words 0]\]" }
  if {[llength $words] <= 4} { return "\[$getter {[join $words]}\]" }
  return "\[$getter {\n  [join $words "\n  "]\n}\]"
}

# Mean register arrival of a clock, midway between early and late
proc handoff_sdc::mean {clock} {
  variable means
  if {![dict exists $means $clock]} { dict set means $clock [mean_clock_arrival $clock] }
  dict get $means $clock
}

proc handoff_sdc::number {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  if {$text eq "-0"} { set text 0 }
  return $text
}

proc handoff_sdc::emit {command arguments} {
  variable text
  variable unlatched
  flush_notes

  # Outputs under a max delay that ignores clock latency
  set to [lsearch $arguments -to]
  if {$command eq "set_max_delay" && "-ignore_clock_latency" in $arguments && $to >= 0} {
    set objects [lindex $arguments $to+1]
    if {[object_type $objects] eq "Port"} {
      foreach port $objects { dict set unlatched [get_full_name $port] 1 }
    }
  }

  set words [list $command]
  foreach argument $arguments {
    if {[regexp {^-} $argument] || [string is double -strict $argument]} {
      lappend words $argument
    } else {
      lappend words [render $argument]
    }
  }
  lappend text [join $words]
}

# Port delays are only noted while the SDC runs and resolved once the whole
# of it is in, since later exceptions change the paths that they time
proc handoff_sdc::port_delay {command arguments} {
  variable text
  variable delays
  set reference ""
  set clock ""
  set kept {}
  set sides {}
  set objects {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    switch -- $argument {
      -reference_pin { set reference [lindex $arguments [incr i]] }
      -clock {
        set clock [lindex $arguments [incr i]]
        if {[object_type $clock] eq "Clock"} { set clock [get_name $clock] }
      }
      -max - -min { lappend sides [string range $argument 1 end] }
      default {
        if {[string is double -strict $argument]} {
          set budget $argument
        } elseif {[regexp {^-} $argument]} {
          lappend kept $argument
        } else {
          set objects $argument
        }
      }
    }
  }
  if {![llength $sides]} { set sides {max min} }
  flush_notes

  # Arrivals are measured now: with the later exceptions in, the timer's
  # path tags make the same walk take many times as long
  set arrivals {}
  if {$reference ne ""} { set arrivals [list [mean $clock] {*}[arrivals $reference $clock]] }
  foreach side $sides {
    lappend delays [list $command $clock $reference $side $budget $kept $objects $arrivals]
    lappend text "\0delay [expr {[llength $delays] - 1}]"
  }
}

# Early and late arrival of a clock's rising edge at a register pin
proc handoff_sdc::arrivals {pin clock} {
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $report -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# The number that times a port as OpenSTA times the reference register:
# a max delay counts from the register's late arrival and a min delay from
# its early one, inputs and outputs alike, with no common-path credit. An
# output whose max check is a max delay that ignores clock latency drops the
# reference too, so its max is the budget alone.
proc handoff_sdc::resolve {index} {
  variable delays
  variable corner
  variable unlatched
  lassign [lindex $delays $index] command clock reference side budget kept objects arrivals
  set line [join [list $command -clock $clock {*}$kept -$side]]
  if {$reference eq ""} {
    return "$line [number $budget] [render $objects]"
  }
  lassign $arrivals mean early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set edge [expr {$side eq "max" ? "late" : "early"}]
  set why "# $side budget [number $budget] ps [expr {$sign > 0 ? "after" : "before"}] the $edge arrival at the reference register"
  append why "\n# [get_full_name $reference], which $clock reaches from [number $early] to"
  append why "\n# [number $late] ps at $corner ([number $mean] ps on average over its registers)"

  set timed {}
  set bounded {}
  foreach port $objects {
    if {$sign < 0 && $side eq "max" && [dict exists $unlatched [get_full_name $port]]} {
      lappend bounded $port
    } else {
      lappend timed $port
    }
  }
  set lines [list $why]
  if {[llength $timed]} { lappend lines "$line [number [expr {$budget + $sign * $arrival}]] [render $timed]" }
  if {[llength $bounded]} {
    lappend lines "# A max delay that ignores clock latency bounds these, so the reference drops out"
    lappend lines "$line [number $budget] [render $bounded]"
  }
  join $lines \n
}

# Source text with its comments turned into notes and its sourced SDC files
# read the same way
proc handoff_sdc::prepare {path} {
  variable commands
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set prepared {}
  foreach line $lines {
    if {[regexp {^(\s*)#(.*)$} $line -> indent text]} {
      lappend prepared "${indent}::handoff_sdc::note [list $text]"
    } elseif {[string trim $line] eq ""} {
      lappend prepared "::handoff_sdc::note {}"
    } elseif {[regexp {^(\s*)source\s+(\S+)\s*$} $line -> indent file]} {
      lappend prepared "${indent}::handoff_sdc::include $file"
    } else {
      if {[regexp {^\s*((?:set|create|group)_\w+)} $line -> word] && $word ni $commands} {
        error "$path: $word is not handled by the hand-off SDC writer"
      }
      lappend prepared $line
    }
  }
  join $prepared \n
}

# The sign-off helper is read as it is; it only resolves port budgets
proc handoff_sdc::include {path} {
  if {[file tail $path] eq "sdc.tcl" && [string match /opt/signoff/* $path]} {
    uplevel #0 [list source $path]
    return
  }
  uplevel #0 [prepare $path]
}

# The mode's constraints run in this session as sign-off reads them, and
# every constraint command also writes itself out, with its objects by name
# and the comments that stood above it in the source
proc handoff_sdc::write {source path mode corner_name} {
  variable text {}
  variable delays {}
  variable commands
  variable corner $corner_name
  lappend text "# Hand-off constraints at $corner, generated by flow/handoff_sdc.tcl from $source" \
    "# and the routed database. Port delays count from the clock pins, with this" \
    "# corner's clock arrival at the registers added in."

  foreach command $commands {
    rename ::$command ::handoff_sdc::real_$command
    if {$command in {set_input_delay set_output_delay}} {
      set writer port_delay
    } else {
      set writer emit
    }
    # The helper's own calls are not written. The real command runs through
    # uplevel with a plain list, since OpenSTA reads the calling frames as
    # lists to find the SDC's file and line.
    proc ::$command args "uplevel 1 \[linsert \$args 0 ::handoff_sdc::real_$command\]
      if {\[uplevel 1 {namespace current}\] ne {::clock_arrival}} { ::handoff_sdc::$writer $command \$args }"
  }
  set status [catch {include $source} message options]
  foreach command $commands {
    rename ::$command ""
    rename ::handoff_sdc::real_$command ::$command
  }
  if {$status} { return -options $options $message }
  flush_notes
  set_propagated_clock [all_clocks]

  set out [open $path w]
  foreach chunk $text {
    if {[regexp {^\0delay (\d+)$} $chunk -> index]} {
      puts $out [resolve $index]
    } else {
      puts $out $chunk
    }
  }
  puts $out ""
  puts $out "# The clock tree is built: latencies come from the netlist and its SPEF"
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
  puts "hand-off SDC: $path, $mode at $corner, [llength $delays] port delays"
}

# Worst slack by clock, then each port's own, for scripts/handoff/compare_slack.py
proc handoff_sdc::record {path} {
  set record [open $path w]
  puts $record "setup all [worst_slack -max]"
  puts $record "hold all [worst_slack -min]"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {kind side} {setup max hold min} {
      if {[catch {find_timing_paths -path_delay $side -group_path_count 1 -path_group $name} paths]} { set paths {} }
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts $record "$kind $name $slack"
    }
  }
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    puts $record "port $port [get_property $object direction] [get_property $object slack_max] [get_property $object slack_min]"
  }
  close $record
  puts "timing record: $path"
}
