# Floorplan and scan check of a layout against the flow's settings (OpenROAD):
#   CHECK_SETTINGS=flow/settings.tcl CHECK_DEF=layout.def CHECK_STAGE=floorplan|place openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0
set passes 0
proc result {ok name text} {
  global failures passes
  if {$ok} { incr passes; puts "PASS $name: $text" } else { incr failures; puts "FAIL $name: $text" }
}

proc finish {} {
  global failures passes
  puts "$passes passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# A check that can't run fails
if {[catch {

foreach variable {CHECK_SETTINGS CHECK_DEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "$variable is not set or names no file"
  }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place}} { error "CHECK_STAGE is floorplan or place" }
source $::env(CHECK_SETTINGS)

# Targets the settings are held to
result [expr {$start_utilization == 0.63}] settings.utilization "start_utilization $start_utilization, target 0.63"
result [expr {abs($box_aspect - 1.6) < 0.05}] settings.aspect "box_aspect $box_aspect, target 1.6"
result [expr {abs($notch_width_share - 0.40) < 0.02 && abs($notch_height_share - 0.45) < 0.02}] settings.notch \
  "notch shares $notch_width_share x $notch_height_share, target 0.40 x 0.45"
result [expr {[lindex $signal_layers end] eq "M7"}] settings.signal_layers "signals on [join $signal_layers -], top M7"
result [expr {$mesh_layers eq {M8 M9} && $rail_layers eq {M1 M2}}] settings.supply_layers \
  "rails on $rail_layers, mesh on $mesh_layers"
result [expr {$mesh_width <= 2.2 && $mesh_pitch / 2 <= 20.0}] settings.mesh \
  "M8 and M9 straps $mesh_width um wide, [expr {$mesh_pitch / 2}] um apart per net"
result [expr {$scan_chain_count >= 14 && $scan_chain_count <= 18}] settings.chains "$scan_chain_count chains, about 16"

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

proc micron {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax2 > $bx1 && $ax1 < $bx2 && $ay2 > $by1 && $ay1 < $by2}
}
proc box_of {box} { list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] }
proc plain {name} { string map {\\ ""} $name }

# Outline and notch from the die and the settings
proc outline {} {
  global notch_width_share notch_height_share die_grid
  set die [box_of [[ord::get_db_block] getDieArea]]
  lassign $die x1 y1 width height
  set notch_width [snap [expr {$width * $notch_width_share}] $die_grid]
  set notch_height [snap [expr {$height * $notch_height_share}] $die_grid]
  list $width $height [list [expr {$width - $notch_width}] [expr {$height - $notch_height}] $width $height]
}

# Cell and macro area over the L
proc utilization {} {
  lassign [outline] width height notch
  lassign $notch nx ny
  set l_area [expr {$width * $height - ($width - $nx) * ($height - $ny)}]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  expr {$area / $l_area}
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Utilization over the L: the starting figure at the floorplan, reported after
set figure [utilization]
if {$stage eq "floorplan"} {
  result [expr {abs($figure - $start_utilization) <= 0.015}] utilization.start \
    [format "%.1f%% of the L, target %.0f%%" [expr {100 * $figure}] [expr {100 * $start_utilization}]]
} else {
  result [expr {$figure >= $start_utilization - 0.015 && $figure < 0.90}] utilization.placed \
    [format "%.1f%% of the L after scan, trees and repair, spare cells counted" [expr {100 * $figure}]]
}

lassign [outline] width height notch
result [expr {abs($width / $height - $box_aspect) < 0.05}] outline.aspect \
  [format "box %.2f x %.2f um, %.2f:1" $width $height [expr {$width / $height}]]

# Nothing in the notch: rows, cells, pins, wires and grid
set found 0
foreach row [$block getRows] { if {[overlap [box_of [$row getBBox]] $notch]} { incr found } }
result [expr {$found == 0}] notch.rows "$found rows in the notch"
set found 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [box_of [$inst getBBox]] $notch]} { incr found }
}
result [expr {$found == 0}] notch.cells "$found instances in the notch"
set signal_shapes 0
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] { if {[overlap [box_of $box] $notch]} { incr supply_shapes } }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [$wire getShapes]
    foreach shape $shapes { if {[overlap [box_of $shape] $notch]} { incr signal_shapes } }
  }
}
result [expr {$signal_shapes == 0}] notch.wires "$signal_shapes signal wire shapes in the notch"
result [expr {$supply_shapes == 0}] notch.grid "$supply_shapes supply shapes in the notch"
set found 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { if {[overlap [box_of $box] $notch]} { incr found } }
  }
}
result [expr {$found == 0}] notch.pins "$found pin shapes in the notch"

# Macros: inside the L, apart, flush rows, mirrored pairs facing a channel,
# and no cell inside a halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# the core as planned, one margin inside the die; the database's core
# follows the rows, which the macros and the notch cut back
set core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
set bad {}
foreach macro $macros {
  set box [box_of [$macro getBBox]]
  lassign $box x1 y1 x2 y2
  lassign $core cx1 cy1 cx2 cy2
  if {$x1 < $cx1 - 0.001 || $y1 < $cy1 - 0.001 || $x2 > $cx2 + 0.001 || $y2 > $cy2 + 0.001 || [overlap $box $notch]} {
    lappend bad [plain [$macro getName]]
  }
}
result [expr {[llength $bad] == 0}] macros.inside "[llength $macros] macros, [llength $bad] outside the L[expr {[llength $bad] ? ": [lrange $bad 0 3]" : ""}]"

# Pin edge of a macro: the kit's macros have all signal pins on their west edge
proc pin_edge {macro} {
  lassign [box_of [$macro getBBox]] x1 y1 x2 y2
  if {[$macro getOrient] in {MY R180}} { return [list east $x2] }
  return [list west $x1]
}
set rows {}
foreach macro $macros { dict lappend rows [format %.3f [micron [lindex [$macro getLocation] 1]]] $macro }
set unpaired {}
set channels {}
dict for {y members} $rows {
  set members [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $members]
  if {[llength $members] % 2} { lappend unpaired "row at $y has [llength $members] macros" }
  foreach {left right} $members {
    if {$right eq ""} continue
    lassign [pin_edge $left] left_side left_x
    lassign [pin_edge $right] right_side right_x
    set channel [expr {$right_x - $left_x}]
    if {$left_side ne "east" || $right_side ne "west" || $channel < 4.0} {
      lappend unpaired "[plain [$left getName]] and [plain [$right getName]]"
    } else {
      lappend channels [format %.2f $channel]
    }
  }
}
result [expr {[llength $unpaired] == 0}] macros.pairs \
  "[llength $channels] mirrored pairs with pins facing a channel of [lsort -unique -real $channels] um[expr {[llength $unpaired] ? ", not paired: [join $unpaired {; }]" : ""}]"

set loose {}
lassign $core cx1 cy1 cx2 cy2
set notch_inner [list [expr {[lindex $notch 0] - $core_margin}] [expr {[lindex $notch 1] - $core_margin}]]
dict for {y members} $rows {
  set flush 0
  foreach macro $members {
    lassign [box_of [$macro getBBox]] x1 y1 x2 y2
    foreach {value edge} [list $x1 $cx1 $x2 $cx2 $y1 $cy1 $y2 $cy2 $y2 [lindex $notch_inner 1]] {
      # macros move by under one M5 pitch (48 nm) onto the routing tracks
      if {abs($value - $edge) < 0.048} { set flush 1 }
    }
  }
  if {!$flush} { lappend loose $y }
}
result [expr {[llength $loose] == 0}] macros.flush "[dict size $rows] macro rows, [llength $loose] not flush with a core edge"

set intruders 0
set halo_boxes [lmap macro $macros {
  lassign [box_of [$macro getBBox]] x1 y1 x2 y2
  list [expr {$x1 - $macro_halo + 0.001}] [expr {$y1 - $macro_halo + 0.001}] [expr {$x2 + $macro_halo - 0.001}] [expr {$y2 + $macro_halo - 0.001}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_of [$inst getBBox]]
  foreach halo $halo_boxes { if {[overlap $box $halo]} { incr intruders; break } }
}
result [expr {$intruders == 0}] macros.halo "$intruders cells inside a $macro_halo um macro halo"

# Pin sides
proc side_of {bterm notch} {
  global width height
  set box [box_of [[lindex [$bterm getBPins] 0] getBBox]]
  lassign $box x1 y1 x2 y2
  lassign $notch nx ny
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  if {$x1 < 0.01} { return west }
  if {$x2 > $width - 0.01} { return east }
  if {$y1 < 0.01} { return south }
  if {$y2 > $height - 0.01} { return north }
  if {abs($y - $ny) < 1.5 && $x >= $nx - 1.5} { return notch }
  if {abs($x - $nx) < 1.5 && $y >= $ny - 1.5} { return notch }
  return inside
}
set expected {
  {sample_*} notch core_clk notch core_rst_n notch
  {decision_*} east {readout_*} west {reg_*} west host_clk west host_rst_n west cfg_clk west cfg_rst_n west
  {scan_*} south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $expected { if {[string match $pattern $name]} { set want $side; break } }
  set have [side_of $bterm $notch]
  incr counted
  if {$want eq "" || $have ne $want} { lappend misplaced "$name on $have" }
  if {$name eq "decision_valid" || [string match {decision_data*} $name]} {
    lassign [box_of [[lindex [$bterm getBPins] 0] getBBox]] x1 y1 x2 y2
    if {$y2 > [lindex $notch 1]} { lappend misplaced "$name beside the notch" }
  }
}
result [expr {[llength $misplaced] == 0}] pins.sides \
  "$counted pins, [llength $misplaced] off their side[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# Layers: signal pins and wires on M7 and below, supply stripes on the rails and the mesh
set top_signal [[[ord::get_db_tech] findLayer [lindex $signal_layers end]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} { lappend high [$net getName]; break }
  }
}
result [expr {[llength $high] == 0}] layers.signal "[llength $high] signal pins or nets above [lindex $signal_layers end]"
set stray {}
proc over_macro {box} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
        [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} { return 1 }
  }
  return 0
}
set supply_layers [concat $rail_layers $landing_layer $mesh_layers]
if {$stage eq "place"} {
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { lappend stray "$name missing"; continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} continue
      # the macros' own supply straps stay over their macro
      if {$layer in $macro_strap_layers && [over_macro $box]} continue
      dict incr stray "$name on $layer"
    }
  }
}
result [expr {[dict size $stray] == 0}] layers.supply "supply straps and rails on $supply_layers only, and $macro_strap_layers over macros[expr {[dict size $stray] ? ", others: $stray" : ""}]"
}

# Scan chains: from the placement on
if {$stage eq "place"} {
  proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
      set next "NULL"
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        foreach pin {CLK A} { if {[$inst findITerm $pin] ne "NULL"} { set next [$inst findITerm $pin]; break } }
      }
      if {$next eq "NULL"} { return "" }
      set net [$next getNet]
    }
    return ""
  }

  # Through buffers that repair put into a chain
  proc next_scan_input {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { lappend found $iterm }
      if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_scan_input [$out getNet]] }
        }
      }
    }
    return $found
  }

  set chains 0
  set mixed {}
  set broken {}
  set lengths {}
  set visited {}
  for {set index 0} {1} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set clocks {}
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set inputs [next_scan_input $net]
      if {[llength $inputs] != 1} break
      set inst [[lindex $inputs 0] getInst]
      if {[dict exists $visited [$inst getName]]} { lappend broken "loop at [$inst getName]"; break }
      dict set visited [$inst getName] 1
      dict set clocks [clock_port [$inst findITerm CLK]] 1
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$length == 0} { lappend broken "scan_in\[$index\] reaches no flop"; continue }
    incr chains
    lappend lengths $length
    if {[dict size $clocks] != 1} { lappend mixed "chain $index: [dict keys $clocks]" }
    if {[string match *first_stage* [$last getName]]} { lappend broken "chain $index ends on a synchronizer's first stage" }
  }
  result [expr {$chains == $scan_chain_count && [llength $broken] == 0}] scan.chains \
    "$chains chains of [lsort -integer $lengths] flops[expr {[llength $broken] ? ", [join $broken {; }]" : ""}]"
  result [expr {[llength $mixed] == 0}] scan.domains "every chain within one clock domain[expr {[llength $mixed] ? ": not so [join $mixed {; }]" : ""}]"

  # Spare registers stay out of the chains, with their inputs tied
  set plain_flops 0
  set unchained 0
  set spare_registers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [string match ${spare_prefix}_* [$inst getName]]} { incr spare_registers; continue }
    if {[string match DFFHQN* $master] && ![regexp $scan_excluded_regexp [plain [$inst getName]]]} { incr plain_flops }
    if {[string match SDFH* $master] && ![dict exists $visited [$inst getName]]} { incr unchained }
    if {[string match SDFH* $master] && [regexp $scan_excluded_regexp [plain [$inst getName]]]} { incr plain_flops }
  }
  result [expr {$plain_flops == 0 && $unchained == 0}] scan.coverage \
    "[dict size $visited] scan flops in chains, $unchained scan flops outside, $plain_flops flops of the wrong kind, $spare_registers spare registers left out"
}

} message]} {
  result 0 run "the check could not run: $message"
}
finish
