# Floorplan: L-shaped core, macros in mirrored pairs, pins by side, taps

source flow/common.tcl
set_thread_count $thread_count

read_layouts
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc constraints/func.sdc
set_wire_values

set block [ord::get_db_block]

# Outline from the synthesized area, or the grade's frozen box
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {($cell_area + $macro_area) / $start_utilization}]
set box_area [expr {$l_area / (1.0 - $notch_width_share * $notch_height_share)}]
proc snap {value grid} { expr {round($value / $grid) * $grid} }
set die_width [snap [expr {sqrt($box_area * $box_aspect)}] $die_grid]
set die_height [snap [expr {$die_width / $box_aspect}] $die_grid]
if {[info exists frozen_outline]} { lassign $frozen_outline die_width die_height }
set notch_width [snap [expr {$die_width * $notch_width_share}] $die_grid]
set notch_height [snap [expr {$die_height * $notch_height_share}] $die_grid]
if {[info exists frozen_outline]} {
  set l_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
}
puts [format "Outline: cells %.0f um2, macros %.0f um2, L %.0f um2, box %.2f x %.2f um, notch %.2f x %.2f um" \
  $cell_area $macro_area $l_area $die_width $die_height $notch_width $notch_height]

# The core keeps one margin inside the die and around the notch, where the pins stand
set margin $core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set arm_right [expr {$notch_x - $margin}]
set arm_top [expr {$notch_y - $margin}]

# Notch: no rows, no cells, no wires. Later stages find it by this property.
odb::dbStringProperty_create $block notch [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[micron [$box yMax]] <= $arm_top + 0.001} continue
  set site_width [[$row getSite] getWidth]
  set sites [expr {([um $arm_right] - [$box xMin]) / $site_width}]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set site_master [$row getSite]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}
odb::dbBlockage_create $block [um $arm_right] [um $arm_top] [um $die_width] [um $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
}

# Macros by query: instance path and master
proc macros_of {path master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $path $plain]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# A row of mirrored pairs from x_start eastwards: the left macro of a pair is
# flipped so its pins face the right one's across the channel, and pairs stand
# back to back, back_gap apart
proc place_pair_row {names x_start y channel back_gap} {
  set x $x_start
  set index 0
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set width [micron [$master getWidth]]
    if {$index % 2 == 0} {
      place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
      set x [expr {$x + $width + $channel}]
    } else {
      place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
      set x [expr {$x + $width + $back_gap}]
    }
    incr index
  }
  return $x
}

proc pair_row_width {names channel back_gap} {
  set width 0.0
  foreach name $names {
    set width [expr {$width + [micron [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]}]
  }
  set pairs [expr {[llength $names] / 2}]
  expr {$width + $pairs * $channel + ($pairs - 1) * $back_gap}
}

set sram_height 42.0
set regfile_height 33.6

# Sample buffer under the notch's south edge, flush with the east edge
set sample_macros [macros_of {u_sample_buffer.*} fakeram_256x64]
set sample_row_width [pair_row_width $sample_macros $sram_channel $sram_back_gap]
place_pair_row $sample_macros [snap [expr {$core_right - $sample_row_width}] 0.054] \
  [expr {$arm_top - $sram_height}] $sram_channel $sram_back_gap

# Output buffer along the west arm's north edge, flush with the west edge
set output_macros [macros_of {u_output_buffer.*} fakeram_256x64]
place_pair_row $output_macros $margin [expr {$core_top - $sram_height}] $sram_channel $sram_back_gap

# Histograms of updaters 0 and 1 at the west end of the long arm, one row
# each. The register-file channel in the settings puts every register file
# of a row that starts on the core edge under M9 straps of both nets. The
# two rows share the arm's height with three equal bands of rows, under,
# between and over them, so that each pin channel opens at both ends into
# rows of logic: the wires from the pins leave the channel there on M2 and
# M4, which the register files block.
set band [expr {($arm_top - $margin - 2 * $regfile_height) / 3}]
set row_y [expr {$margin + $band}]
foreach updater {0 1} {
  set names [macros_of "gen_histogram\\\[$updater\\\].u_histogram.*" fakeregfile_128x64]
  place_pair_row $names $margin $row_y $regfile_channel $regfile_back_gap
  set row_y [expr {$row_y + $regfile_height + $band}]
}

# Histograms of updaters 2 and 3 in the west arm, under the output buffer
set names [concat \
  [macros_of {gen_histogram\[2\].u_histogram.*} fakeregfile_128x64] \
  [macros_of {gen_histogram\[3\].u_histogram.*} fakeregfile_128x64]]
place_pair_row $names $margin \
  [expr {$core_top - $sram_height - 2 * $macro_halo - $regfile_height}] $regfile_channel $regfile_back_gap

puts "macros moved onto the tracks: [macros_on_tracks]"

# Back-to-back edges after the move. Each macro's obstructions on M1 to M4
# are wide, so the gap between two neighbours' shapes on a layer must meet
# that layer's spacing for their width and common run; an exact abutment
# would merge them, but the track moves above leave 8 nm or more.
proc macro_box {inst box} {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  if {[$inst getOrient] eq "MY"} {
    return [list [expr {$x + $width - [$box xMax]}] [expr {$y + [$box yMin]}] [expr {$x + $width - [$box xMin]}] [expr {$y + [$box yMax]}]]
  }
  list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list $inst {*}[$inst getLocation]] }
}
set edges 0
set narrowest ""
foreach west [lsort -integer -index 1 $macros] {
  set west_inst [lindex $west 0]
  foreach east $macros {
    set east_inst [lindex $east 0]
    if {[lindex $east 2] != [lindex $west 2]} continue
    set gap [expr {[lindex $east 1] - [lindex $west 1] - [[$west_inst getMaster] getWidth]}]
    if {$gap < 0 || $gap > [um 1.0]} continue
    incr edges
    foreach west_box [[$west_inst getMaster] getObstructions] {
      set layer [$west_box getTechLayer]
      foreach east_box [[$east_inst getMaster] getObstructions] {
        if {[$east_box getTechLayer] ne $layer} continue
        lassign [macro_box $west_inst $west_box] wx1 wy1 wx2 wy2
        lassign [macro_box $east_inst $east_box] ex1 ey1 ex2 ey2
        set space [expr {$ex1 - $wx2}]
        set run [expr {min($wy2, $ey2) - max($wy1, $ey1)}]
        set width [expr {max(min($wx2 - $wx1, $wy2 - $wy1), min($ex2 - $ex1, $ey2 - $ey1))}]
        set needed [$layer getSpacing $width $run]
        if {$space > 0 && $space < $needed} {
          error [format "%s and %s: %d nm apart on %s, which needs %d nm" \
            [$west_inst getName] [$east_inst getName] $space [$layer getName] $needed]
        }
        if {$narrowest eq "" || $space - $needed < [lindex $narrowest 0]} {
          set narrowest [list [expr {$space - $needed}] $space [$layer getName] $needed]
        }
      }
    }
  }
}
puts [format "back-to-back macro edges: %d, the tightest %d nm apart on %s against %d nm needed" \
  $edges {*}[lrange $narrowest 1 end]]

# Inside each macro's pin edge, between the end of its M4 obstruction and
# its pins, the router dropped vias from M5 on the track 44 nm in, whose M4
# pads broke spacing to the obstruction and to the supply bars. An M5
# obstruction over that strip leaves the pins the track 4 nm outside.
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] - [um 0.070]}]
    set x2 [expr {[$box xMax] - [um 0.034]}]
  } else {
    set x1 [expr {[$box xMin] + [um 0.034]}]
    set x2 [expr {[$box xMin] + [um 0.070]}]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $x1 [$box yMin] $x2 [$box yMax]
  incr strips
}
puts "M5 strips inside the macros' pin edges: $strips"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows cut around the macros' halos. The pin channels between paired macros
# keep no rows, and neither does a row piece that no M9 strap of each net
# will cross, since its rails could reach no supply.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 6.0
set core_left [micron [[$block getCoreArea] xMin]]
proc crosses_strap {x1 x2 first} {
  global mesh_pitch mesh_width
  set k [expr {floor(($x1 - $first) / $mesh_pitch)}]
  for {} {$first + $k * $mesh_pitch < $x2} {set k [expr {$k + 1}]} {
    set strap [expr {$first + $k * $mesh_pitch}]
    if {$strap + $mesh_width > $x1 && $strap < $x2} { return 1 }
  }
  return 0
}
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [micron [$box xMin]]
  set x2 [micron [$box xMax]]
  set vdd [crosses_strap $x1 $x2 [expr {$core_left + $mesh_offset}]]
  set vss [crosses_strap $x1 $x2 [expr {$core_left + $mesh_offset + $mesh_pitch / 2}]]
  if {!$vdd || !$vss} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "Rows dropped that no strap pair crosses: $dropped"

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 6.0

# Pins on the notch's inner edges: samples on its south edge, their handshake
# on its west edge, core_clk and core_rst_n at the corner. Each stands on a
# track of its layer, found in the track grid.
proc on_track {layer_name value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set best ""
  foreach track $tracks {
    if {$best eq "" || abs($track - [um $value]) < abs($best - [um $value])} { set best $track }
  }
  micron $best
}
# Another speed grade takes every signal pin's box from the 1,400 MHz grade,
# since place_pins follows the grade's own netlist
proc pin_box {name layer_name x1 y1 x2 y2 status} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
  $pin setPlacementStatus $status
}
if {[info exists frozen_pins]} {
  source $frozen_pins
} else {
  set pin_depth 0.5
  set south_y [expr {$notch_y - $pin_depth / 2 - 0.1}]
  set west_x [expr {$notch_x - $pin_depth / 2 - 0.1}]
  place_pin -pin_name core_clk -layer M5 -location [list [on_track M5 [expr {$notch_x + 0.6}]] $south_y] -pin_size [list 0.024 $pin_depth]
  place_pin -pin_name core_rst_n -layer M4 -location [list $west_x [on_track M4 [expr {$notch_y + 0.6}]]] -pin_size [list $pin_depth 0.024]
  place_pin -pin_name sample_valid -layer M4 -location [list $west_x [on_track M4 [expr {$notch_y + 2.0}]]] -pin_size [list $pin_depth 0.024]
  place_pin -pin_name sample_ready -layer M4 -location [list $west_x [on_track M4 [expr {$notch_y + 3.0}]]] -pin_size [list $pin_depth 0.024]
  set sample_bits [llength [get_ports {sample_data[*]}]]
  set step [expr {($core_right - $notch_x - 4.0) / $sample_bits}]
  for {set bit 0} {$bit < $sample_bits} {incr bit} {
    set x [on_track M5 [expr {$notch_x + 3.0 + $bit * $step}]]
    place_pin -pin_name "sample_data\[$bit\]" -layer M5 -location [list $x $south_y] -pin_size [list 0.024 $pin_depth]
  }

  # Other pins on the outer edges: decisions east, readout and host clock on
  # the west arm, register port and cfg clock below it, scan south
  set_io_pin_constraint -region "right:0-$arm_top" -pin_names [get_ports {decision_data[*] decision_valid}]
  set_io_pin_constraint -region "left:$notch_y-$core_top" \
    -pin_names [get_ports {readout_* host_clk host_rst_n}]
  set_io_pin_constraint -region "left:$margin-$arm_top" \
    -pin_names [get_ports {reg_* cfg_clk cfg_rst_n}]
  set_io_pin_constraint -region "bottom:*" -pin_names [get_ports {scan_*}]
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude "top:$notch_x-$die_width" -exclude "right:$notch_y-$die_height"
}

run_hook FLOORPLAN
save_stage 1_floorplan
