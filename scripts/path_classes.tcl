# Worst setup path of each path class at SS, with its period budget

proc fail {message} {
  puts "FAIL path_classes: $message"
  exit 1
}

proc instance_name {pin} {
  if {[$pin is_top_level_port]} { return "" }
  get_full_name [$pin instance]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return none }
  get_name $clock
}

proc in_lane {name} { regexp {^gen_lane\[\d+\]\.u_lane\.} $name }

# Each endpoint goes to the first class that its worst path fits
proc path_class {start end launch capture} {
  if {$start eq "" || $end eq ""} { return ports }
  if {$launch ne $capture} { return crossings }
  foreach name [list $start $end] {
    if {[string match *carry* $name] || [string match u_decision_resolver.* $name]} { return resolver }
  }
  foreach name [list $start $end] {
    if {[regexp {^gen_histogram\[\d+\]\.u_histogram\.} $name]} { return histogram }
  }
  if {[regexp {^(u_sample_buffer\.|window\[)} $start]
      && ([regexp {^(window\[|u_sample_buffer\.block_samples\[)} $end] || [in_lane $end])} {
    return buffer_read
  }
  if {[in_lane $start] && [in_lane $end]} { return lanes }
  return other
}

# The path's own report, read line by line into its budget. Any line that
# is not understood ends the run.
proc path_budget {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start [instance_name $start_pin]
  set from $start_pin
  if {$start ne ""} { set from [$start_pin instance] }
  with_output_to_variable text [list report_checks -path_delay max -corner slow -from $from -to $end_pin \
    -format full_clock_expanded -digits 3]

  set number {-?\d+\.\d+}
  set section header
  set launch {}
  set capture {}
  foreach line [split $text \n] {
    if {$section eq "header"} {
      if {[regexp {^\s*Delay\s+Time\s+Description\s*$} $line]} { set section launch }
      continue
    }
    if {[regexp {^\s*-+\s*$} $line] || [string trim $line] eq ""} continue
    if {[regexp "^\\s*($number)\\s+data arrival time\$" $line -> value]} {
      if {$section eq "launch"} { set arrival $value; set section capture }
      continue
    }
    if {[regexp "^\\s*($number)\\s+data required time\$" $line -> value]} {
      if {$section eq "capture"} { set section summary }
      continue
    }
    if {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)\$" $line -> value]} {
      set slack $value
      set section done
      continue
    }
    if {$section in {launch capture} && [regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?(.+?)\\s*\$" $line -> delay time what]} {
      lappend $section [list $delay $time $what]
      continue
    }
    if {$section eq "done"} continue
    fail "unparsed line in the report of the path to [get_full_name $end_pin]: '$line'"
  }
  if {$section ne "done"} { fail "the report of the path to [get_full_name $end_pin] ends early" }

  # Launch: clock edge, the clock path to the start, then the data path
  set budget [dict create start [get_full_name $start_pin] end [get_full_name $end_pin]]
  set external 0.0
  set edge 0.0
  set origin ""
  set data_rows {}
  foreach row $launch {
    lassign $row delay time what
    if {$origin ne ""} {
      lappend data_rows $row
    } elseif {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
      set edge $time
      dict set budget launch_latency 0.0
    } elseif {$what eq "clock source latency"} {
    } elseif {$what eq "input external delay"} {
      set origin [expr {$time - $delay}]
      set external $delay
      dict set budget external $external
      dict set budget launch_latency [expr {$origin - $edge}]
    } elseif {$start ne "" && [string first $start/ $what] == 0} {
      set origin $time
      if {[dict exists $budget launch_latency]} { dict set budget launch_latency [expr {$origin - $edge}] }
    } elseif {![regexp {^\S+ \(\S+\)$} $what]} {
      fail "unknown launch line in the report of the path to [get_full_name $end_pin]: '$what'"
    }
  }
  if {$origin eq ""} { fail "no start of the data path in the report of the path to [get_full_name $end_pin]" }
  dict set budget data [expr {$arrival - $origin - $external}]

  # Cell outputs along the data path; the last line is the endpoint
  if {![regexp {^(\S+) } [lindex $data_rows end 2] -> last] || $last ne [get_full_name $end_pin]} {
    fail "the report of the path to [get_full_name $end_pin] ends at '[lindex $data_rows end 2]'"
  }
  set stages 0
  foreach row [lrange $data_rows 0 end-1] {
    if {![regexp {^(\S+) \((\S+)\)$} [lindex $row 2] -> name cell]} { fail "unknown data line '[lindex $row 2]'" }
    if {$cell in {in out}} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
      fail "data line '[lindex $row 2]' is not one cell output"
    }
    incr stages
  }
  dict set budget stages $stages

  # Capture: clock edge or bound, clock path, then the check's terms
  set base ""
  set reach ""
  foreach row $capture {
    lassign $row delay time what
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
      set base $time
      dict set budget period [expr {$time - $edge}]
      dict set budget check setup
    } elseif {$what eq "max_delay"} {
      set base $time
      dict set budget period $delay
      dict set budget check "max delay"
    } elseif {$what eq "clock source latency"} {
    } elseif {$what eq "clock uncertainty"} {
      dict set budget uncertainty [expr {-$delay}]
    } elseif {$what eq "clock reconvergence pessimism"} {
      dict set budget crpr $delay
    } elseif {[regexp {^(library|clock gating) setup time$} $what]} {
      dict set budget setup [expr {-$delay}]
    } elseif {$what eq "output external delay"} {
      set external [expr {$external - $delay}]
      dict set budget external $external
    } elseif {[regexp {^\S+ \(\S+\)$} $what] && $base ne ""} {
      set reach $time
    } else {
      fail "unknown capture line in the report of the path to [get_full_name $end_pin]: '$what'"
    }
  }
  if {$base eq ""} { fail "no capture edge or bound in the report of the path to [get_full_name $end_pin]" }
  if {$reach ne ""} { dict set budget capture_latency [expr {$reach - $base}] }

  # The terms must give the report's own slack and the timer's
  set total [expr {[dict get $budget period] - $external - [dict get $budget data]}]
  foreach {key sign} {capture_latency 1 launch_latency -1 uncertainty -1 crpr 1 setup -1} {
    if {[dict exists $budget $key]} { set total [expr {$total + $sign * [dict get $budget $key]}] }
  }
  set timer [get_property $path_end slack]
  if {abs($total - $slack) > 0.02 || abs($slack - $timer) > 0.01} {
    fail [format "budget of the path to %s: terms give %.3f ps, report %.3f ps, timer %.3f ps" \
      [get_full_name $end_pin] $total $slack $timer]
  }
  dict set budget slack $timer
  dict set budget clocks "[clock_name [get_property $path_end startpoint_clock]] to [clock_name [get_property $path_end endpoint_clock]]"
  return $budget
}

# Worst path of each endpoint
proc worst_by_endpoint {path_ends} {
  set worst {}
  foreach path_end $path_ends {
    set end [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $worst $end] && [get_property [dict get $worst $end] slack] <= [get_property $path_end slack]} continue
    dict set worst $end $path_end
  }
  return $worst
}

proc time_cell {budget key} {
  if {![dict exists $budget $key]} { return -- }
  format %.1f [dict get $budget $key]
}

# reStructuredText simple table, figures to the right
proc simple_table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} { lappend widths $width }
      if {$width > [lindex $widths $column]} { lset widths $column $width }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  set first 1
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      set figure [expr {[string is double -strict $cell] || $cell eq "--"}]
      lappend cells [format [expr {$figure ? "%${width}s" : "%-${width}s"}] $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$first} { lappend lines $rule; set first 0 }
  }
  lappend lines $rule
  join $lines \n
}

# Load the final stage as the ECO's closing report does
if {![info exists ::env(FLOW_BUILD)] || $::env(FLOW_BUILD) eq ""} { fail "FLOW_BUILD is not set" }
set started [clock seconds]
source flow/backend.tcl
set_thread_count 4
set database $build_dir/10_eco.odb
set parasitics $build_dir/6_final.spef
set flow_report $build_dir/reports/10_eco_setup.rpt
set report $build_dir/reports/path_classes.rpt
file delete -force $report
if {![file exists $database]} { fail "no database $database" }
if {![file exists $parasitics]} { fail "no parasitics $parasitics" }
if {![file exists $flow_report]} { fail "no final setup report $flow_report" }
# The ECO writes its database before extracting, so older parasitics belong
# to another run
if {[file mtime $parasitics] < [file mtime $database]} { fail "$parasitics is older than $database" }

load_backend_stage 10_eco
read_spef $parasitics
read_constraints_on_tree
set period [get_property [get_clocks core_clk] period]

# Every setup endpoint once, by its worst path. The reset synchronizers'
# recovery checks are no setup paths and are only counted.
set limit 1000000
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count $limit -endpoint_path_count 1]
set group_counts {}
set group_worst {}
set recovery 0
set setup_ends {}
foreach path_end $path_ends {
  set group [$path_end path_group_name]
  dict incr group_counts $group
  set slack [get_property $path_end slack]
  if {![dict exists $group_worst $group] || $slack < [dict get $group_worst $group]} { dict set group_worst $group $slack }
  switch -- [$path_end check_role] {
    recovery { incr recovery }
    setup - "output setup" { lappend setup_ends $path_end }
    default { fail "unexpected check [$path_end check_role] at [get_full_name [get_property $path_end endpoint]]" }
  }
}
dict for {group count} $group_counts {
  if {$count >= $limit} { fail "path group $group reached $limit endpoints" }
}
set worst_all [tcl::mathfunc::min {*}[dict values $group_worst]]
if {abs($worst_all - [worst_slack -corner slow -max]) > 0.01} {
  fail "the endpoints' worst slack $worst_all ps differs from the timer's [worst_slack -corner slow -max] ps"
}

# The worst slack of each clock must equal the flow's own report to its one
# decimal, which also catches a GRADE other than the build's
set file [open $flow_report]
set flow_lines [split [read $file] \n]
close $file
foreach group {core_clk host_clk cfg_clk} {
  set flow_slack ""
  set at [lsearch -exact $flow_lines "Path Group: $group"]
  if {$at >= 0} {
    foreach line [lrange $flow_lines $at end] {
      if {[regexp {^\s*(-?\d+\.\d+)\s+slack \(} $line -> flow_slack]} break
    }
  }
  if {$flow_slack eq ""} { fail "no $group path in $flow_report" }
  if {![dict exists $group_worst $group] || abs([dict get $group_worst $group] - $flow_slack) > 0.051} {
    fail "$group worst slack [dict get $group_worst $group] ps here, $flow_slack ps in $flow_report"
  }
}

set classes {
  ports       Ports
  crossings   Crossings
  resolver    {Decision carry and resolver}
  histogram   Histogram
  buffer_read {Sample-buffer read}
  lanes       Lanes
  other       Other
}
set counts [dict map {key title} $classes { expr 0 }]
set worst {}
set endpoints [worst_by_endpoint $setup_ends]
dict for {end path_end} $endpoints {
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  set class [path_class [instance_name [get_property $path_end startpoint]] \
    [instance_name [get_property $path_end endpoint]] $launch $capture]
  dict incr counts $class
  if {$class eq "crossings" && ![$path_end is_path_delay]} { fail "crossing into $end has no max-delay bound" }
  if {![dict exists $worst $class] || [get_property $path_end slack] < [get_property [dict get $worst $class] slack]} {
    dict set worst $class $path_end
  }
}

# Every class has endpoints in this design, so an empty one means a broken
# name pattern
dict for {class title} $classes {
  if {[dict get $counts $class] == 0} { fail "no endpoint in class $title" }
}
set budgets {}
dict for {class title} $classes {
  lappend budgets $title [dict get $counts $class] [path_budget [dict get $worst $class]]
}

# Reads of the macros, beside the classes
set macro_reads {
  {SRAM read, sample buffer} fakeram_256x64 {^u_sample_buffer\.}
  {Register-file read, histogram} fakeregfile_128x64 {^gen_histogram\[\d+\]\.u_histogram\.}
}
set macro_counts {}
foreach {title master pattern} $macro_reads {
  set macros {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    if {[regexp $pattern [get_full_name $cell]]} { lappend macros $cell }
  }
  if {![llength $macros]} { fail "no $master macro matches $pattern" }
  set reads [worst_by_endpoint [find_timing_paths -path_delay max -corner slow -from $macros \
    -group_path_count $limit -endpoint_path_count 1]]
  if {![dict size $reads]} { fail "no timed path from the $master macros" }
  set path_end ""
  dict for {end candidate} $reads {
    if {$path_end eq "" || [get_property $candidate slack] < [get_property $path_end slack]} { set path_end $candidate }
  }
  lappend budgets $title [dict size $reads] [path_budget $path_end]
  lappend macro_counts "[llength $macros] $master"
}

# Tables
set numbers [list {class endpoints period uncertainty {launch lat.} {capture lat.} CRPR setup external {data path} stages slack}]
set names [list {class check clocks startpoint endpoint}]
foreach {title count budget} $budgets {
  lappend numbers [list $title $count [time_cell $budget period] [time_cell $budget uncertainty] \
    [time_cell $budget launch_latency] [time_cell $budget capture_latency] [time_cell $budget crpr] \
    [time_cell $budget setup] [time_cell $budget external] [time_cell $budget data] [dict get $budget stages] \
    [time_cell $budget slack]]
  lappend names [list $title [dict get $budget check] [dict get $budget clocks] \
    "``[dict get $budget start]``" "``[dict get $budget end]``"]
}

set text [join [list \
  "Path classes, worst setup path of each at SS (corner slow, func mode), times in ps" \
  "grade $grade, core_clk period [format %.1f $period] ps" \
  "database $database, parasitics $parasitics" \
  [format "worst slack per clock as in %s: %s" $flow_report \
    [join [lmap group {core_clk host_clk cfg_clk} { format "%s %.1f" $group [dict get $group_worst $group] }] ", "]] \
  "[llength $setup_ends] setup paths end at [dict size $endpoints] endpoints, and $recovery recovery checks are left out" \
  "macro reads from [join $macro_counts " and "], over every endpoint that they reach" \
  "" \
  [simple_table $numbers] \
  "" \
  [simple_table $names] \
  "" \
  "Period is the time from the launch edge to the capture edge, or the max-delay bound of a crossing." \
  "Data path is the arrival less the launch latency and any input delay. External is a port's input or output delay." \
  "Stages are the cell outputs along the data path, the start register's own included." \
  "A term that the check does not have is shown as --, such as the latencies that a crossing's bound ignores." \
  ] \n]
file mkdir [file dirname $report]
set file [open $report.tmp w]
puts $file $text
close $file
file rename -force $report.tmp $report
puts $text
puts "path_classes: $report in [expr {[clock seconds] - $started}] s"
