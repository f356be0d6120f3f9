# Leakage of each threshold flavour at TT, and what the SLVT cells add

proc fail {message} {
  puts "FAIL leakage_by_vt: $message"
  exit 1
}

# A plain finite number, which rules out nan and inf
proc readable {value} {
  regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $value
}

# Leakage of each cell averaged over its states, in W. A standard cell gives
# it as its leakage group without a when condition (the plain mean of its
# state groups), a macro as cell_leakage_power.
proc read_mean_leakage {file} {
  global mean_leakage
  set channel [open $file rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $file]} { set text [zlib gunzip $text] }
  if {![regexp {\mleakage_power_unit\s*:\s*"1(pW|nW|uW|mW)"} $text -> unit]} { fail "no leakage unit in $file" }
  set scale [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $unit]
  set headers [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $text]
  if {![llength $headers]} { fail "no cells in $file" }
  set ends [lmap {whole name} [lrange $headers 2 end] { lindex $whole 0 }]
  lappend ends [string length $text]

  foreach {whole name} $headers end $ends {
    set cell [string range $text {*}$name]
    set body [string range $text [lindex $whole 1] $end]
    set sum 0.0
    set found 0
    foreach {group inside} [regexp -all -inline {\mleakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
      if {[regexp {\mwhen\s*:} $inside]} continue
      if {![regexp {\mvalue\s*:\s*([^;\s]+)\s*;} $inside -> value] || ![readable $value]} {
        fail "unreadable leakage group of $cell in $file"
      }
      set sum [expr {$sum + $value}]
      set found 1
    }
    if {!$found && [regexp {\mcell_leakage_power\s*:\s*([^;\s]+)\s*;} $body -> value]} {
      if {![readable $value]} { fail "unreadable cell_leakage_power of $cell in $file" }
      set sum $value
      set found 1
    }
    if {$found} { dict set mean_leakage $cell [expr {$sum * $scale}] }
  }
}

# Cells, mean leakage and the timer's leakage of each flavour, as the
# netlist stands
proc census {} {
  global scene mean_leakage macro_masters
  array set count {R 0 L 0 SL 0 macro 0}
  array set mean {R 0.0 L 0.0 SL 0.0 macro 0.0}
  array set timer {R 0.0 L 0.0 SL 0.0 macro 0.0}
  array set physical {R 0 L 0 SL 0}
  set cells [get_cells *]
  set instances [llength [[ord::get_db_block] getInsts]]
  if {[llength $cells] != $instances} { fail "the timer sees [llength $cells] cells, the database holds $instances" }

  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[get_property $cell liberty_cell] in {NULL {}}} {
      if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master -> kind flavour]} {
        fail "no TT Liberty view for $master ([get_full_name $cell])"
      }
      incr physical($flavour)
      continue
    }
    if {$master in $macro_masters} {
      set flavour macro
    } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      fail "$master ([get_full_name $cell]) is of no threshold flavour"
    }
    if {![dict exists $mean_leakage $master]} { fail "no leakage figure for $master in the TT libraries" }
    set power [sta::instance_power $cell $scene]
    if {[llength $power] != 4 || ![readable [lindex $power 2]]} {
      fail "unreadable power of [get_full_name $cell]: '$power'"
    }
    incr count($flavour)
    set mean($flavour) [expr {$mean($flavour) + [dict get $mean_leakage $master]}]
    set timer($flavour) [expr {$timer($flavour) + [lindex $power 2]}]
  }

  # The cells' sum must give the timer's own design total
  set design [lindex [sta::design_power $scene] 2]
  set sum [expr {$timer(R) + $timer(L) + $timer(SL) + $timer(macro)}]
  if {![readable $design] || abs($sum - $design) > 1e-6 * abs($design)} {
    fail "the cells' leakage adds up to $sum W, the timer's design total is '$design' W"
  }
  dict create count [array get count] mean [array get mean] timer [array get timer] physical [array get physical]
}

proc figure {state key flavours} {
  set sum 0.0
  foreach flavour $flavours { set sum [expr {$sum + [dict get $state $key $flavour]}] }
  return $sum
}

# Microwatts; a figure that is not above zero ends the run
proc uw {value what} {
  if {![readable $value] || !($value > 0)} { fail "$what is '$value' W" }
  format %.3f [expr {$value * 1e6}]
}

# reStructuredText simple table, figures to the right
proc simple_table {rows} {
  set widths [lmap cell [lindex $rows 0] { expr 0 }]
  foreach row $rows {
    set column 0
    foreach cell $row {
      if {[string length $cell] > [lindex $widths $column]} { lset widths $column [string length $cell] }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      set align [expr {[string is double -strict $cell] || $cell eq "--" ? "" : "-"}]
      lappend cells [format "%${align}${width}s" $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} { lappend lines $rule }
  }
  lappend lines $rule
  join $lines \n
}

# Inputs
if {![info exists ::env(FLOW_BUILD)] || $::env(FLOW_BUILD) eq ""} { fail "FLOW_BUILD is not set" }
set started [clock seconds]
source flow/common.tcl
set_thread_count 4
set database $build_dir/10_eco.odb
set report $build_dir/reports/leakage.rpt
file delete -force $report
if {![file exists $database]} { fail "no database $database" }

# TT views of the three flavours, then the macros' only views
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $matches] != 1} { fail "[llength $matches] TT libraries of $group $vt in $lib_dir" }
    lappend liberty_files [lindex $matches 0]
  }
}
set macro_masters {fakeram_256x64 fakeregfile_128x64}
foreach master $macro_masters { lappend liberty_files $lib_dir/$master.lib }
set mean_leakage {}
foreach file $liberty_files {
  read_liberty $file
  read_mean_leakage $file
}

read_db $database
read_sdc constraints/func.sdc
set scene [get_scenes]
if {[llength $scene] != 1} { fail "[llength $scene] scenes, one expected" }
set period [get_property [get_clocks core_clk] period]

set placed [census]
foreach flavour {R L SL} {
  if {[dict get $placed count $flavour] == 0} { fail "no $flavour cells in $database" }
}
if {[dict get $placed count macro] == 0} { fail "no macros in $database" }

# Twins of every SLVT master in use, checked before any swap
set slvt_cells {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match *_SL $master] && [get_property $cell liberty_cell] ni {NULL {}}} { dict lappend slvt_cells $master $cell }
}
set swapped [llength [concat {*}[dict values $slvt_cells]]]
if {$swapped != [dict get $placed count SL]} { fail "$swapped SLVT cells to swap, [dict get $placed count SL] counted" }
set twins {}
dict for {master cells} $slvt_cells {
  foreach flavour {L R} {
    set twin [regsub {_SL$} $master _$flavour]
    set lib_cell [get_lib_cells -quiet */$twin]
    if {[llength $lib_cell] != 1 || [[ord::get_db] findMaster $twin] eq "NULL"} {
      fail "$master has no $flavour twin $twin in the TT libraries and the LEF"
    }
    dict set twins $master $flavour $lib_cell
  }
}

# The clock tree's cells are dont_touch in the database, which replace_cell
# refuses, so the flag is cleared on the SLVT cells. Nothing is written back.
set untouched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match *_SL [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr untouched
  }
}

# Every SLVT cell onto its LVT twin, then the same cells onto RVT
set states [list placed $placed]
foreach flavour {L R} {
  dict for {master cells} $slvt_cells {
    if {![replace_cell $cells [dict get $twins $master $flavour]]} { fail "replace_cell left $master cells unchanged" }
  }
  set state [census]
  if {[dict get $state count SL] != 0} { fail "[dict get $state count SL] SLVT cells left after the swap to $flavour" }
  if {[dict get $state count $flavour] != [dict get $placed count $flavour] + $swapped} {
    fail "[dict get $state count $flavour] $flavour cells after the swap, [dict get $placed count $flavour] + $swapped expected"
  }
  lappend states $flavour $state
}

# Tables
set flavours {R RVT L LVT SL SLVT}
set rows [list {cells count {mean (uW)} {timer (uW)}}]
foreach {flavour title} $flavours {
  lappend rows [list $title [dict get $placed count $flavour] \
    [uw [dict get $placed mean $flavour] "mean leakage of $title"] \
    [uw [dict get $placed timer $flavour] "timer's leakage of $title"]]
}
set standard {R L SL}
set standard_count [expr {[dict get $placed count R] + [dict get $placed count L] + [dict get $placed count SL]}]
lappend rows [list {standard cells} $standard_count \
  [uw [figure $placed mean $standard] "mean leakage of the standard cells"] \
  [uw [figure $placed timer $standard] "timer's leakage of the standard cells"]]
lappend rows [list macros [dict get $placed count macro] \
  [uw [dict get $placed mean macro] "mean leakage of the macros"] \
  [uw [dict get $placed timer macro] "timer's leakage of the macros"]]
lappend rows [list total [expr {$standard_count + [dict get $placed count macro]}] \
  [uw [figure $placed mean {R L SL macro}] "total mean leakage"] \
  [uw [figure $placed timer {R L SL macro}] "total timer's leakage"]]
set by_flavour [simple_table $rows]

set rows [list {case {standard cells, mean (uW)} {SLVT adds, mean (uW)} {standard cells, timer (uW)} {SLVT adds, timer (uW)}}]
foreach {key title} {placed {as placed} L {SLVT cells as LVT} R {SLVT cells as RVT}} {
  set state [dict get $states $key]
  set mean [figure $state mean $standard]
  set timer [figure $state timer $standard]
  set row [list $title [uw $mean "mean leakage, $title"]]
  if {$key eq "placed"} {
    lappend row -- [uw $timer "timer's leakage, $title"] --
  } else {
    lappend row [uw [expr {[figure $placed mean $standard] - $mean}] "mean leakage that SLVT adds over [dict get $flavours $key]"] \
      [uw $timer "timer's leakage, $title"] \
      [uw [expr {[figure $placed timer $standard] - $timer}] "timer's leakage that SLVT adds over [dict get $flavours $key]"]
  }
  lappend rows $row
}
set by_swap [simple_table $rows]

set physical_count 0
set physical_kinds {}
foreach {flavour title} $flavours {
  set count [dict get $placed physical $flavour]
  if {$count == 0} continue
  incr physical_count $count
  lappend physical_kinds "$title $count"
}
set text [join [list \
  "Leakage by threshold flavour at TT (NLDM TT views, 0.7 V, 25 C), power in uW" \
  "grade $grade, core_clk period [format %.1f $period] ps" \
  "database $database, read only; the swaps below stay in memory" \
  "" \
  $by_flavour \
  "" \
  "Every SLVT cell ($swapped, $untouched of them dont_touch in the database) swapped to its LVT twin, then to its RVT twin:" \
  "" \
  $by_swap \
  "" \
  "Mean is each cell's leakage averaged over its states, as its library gives it (a macro's cell_leakage_power)." \
  "Timer is the leakage from the timer's power analysis at its default activity. It weights each state by its pins' duties as if" \
  "they were independent, so the states of a combinational cell add up to less than one and it reads low (an inverter at half)." \
  "Use the mean figures." \
  "$physical_count taps, fillers and decaps ([join $physical_kinds {, }]) have no Liberty view and no leakage figure, and are not swapped." \
  ] \n]
file mkdir [file dirname $report]
set file [open $report.tmp w]
puts $file $text
close $file
file rename -force $report.tmp $report
puts $text
puts "leakage_by_vt: $report in [expr {[clock seconds] - $started}] s"
